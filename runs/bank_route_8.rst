Bank with lookups that go on behind the walker (bank-route-8)
=============================================================

The bank flow ran from an empty build folder on the bank RTL of commit
ece08db, with 8 threads, beside bench, model and mutant runs. The first
ECO round of ``bank-route-7`` was not taken further, since its RTL is no
longer the design's.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Stage
     - ``bank-route-7``
     - This run
   * - synthesis
     - 35,410 cells
     - 35,341 cells
   * - placement repair
     - setup -7.6 ps
     - setup -4.5 ps
   * - clock tree
     - setup -7.3 ps, hold -71.0 ps
     - setup -47.4 ps, hold -102.4 ps, TNS -559.6 ps
   * - global route
     - setup -19.3 ps, hold -21.9 ps, 0 overflow, 41,251 cells
     - setup -56.6 ps, hold -25.7 ps, TNS -1,147.6 ps, 0 overflow (M2
       and M3 at 41%)

The worst path after the clock tree is the one of record: from the command
FIFO's read pointer through its head select and the compare with the set in
R2, the command's eligibility and the slot grant to the address of macro 0
(``addr_in[1]``, -50.7 ps in an OpenSTA run on ``10_cts.odb`` with placement
parasitics). The macros' clock arrives 139 ps before that of the pointer
register. The RTL added no gate to that path that it lacked on
``bank-route-7``, apart from the export's wait for a full buffer in the
command's eligibility.

The flow was left to go on to detailed routing if global routing ended
better than -60 ps, which it did by 3.4 ps, so detailed routing was running
at landing. Setup at global route is 37 ps worse than on ``bank-route-7``,
more than its ECO rounds have recovered before, so the path of record may
need its FIFO head registered. Nothing of this run is signed off.

The run's databases were lost with the machine before its detailed route
ended, and the RTL it was built on has changed since. ``bank-route-9``
(``runs/bank_route_9.rst``) replaces it.
