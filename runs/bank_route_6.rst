Bank on the changed RTL, routed (bank-route-6)
==============================================

The bank flow ran from an empty build folder on the bank RTL of commit
e5bf99e, which is that of ``bank-route-5`` (commit 45e2b47), with 8 threads,
on a machine that ran simulations and a CI run beside it for most of the
time. The stages up to global routing gave the figures of ``bank-route-5``
exactly.

Detailed routing left 0 markers after its seventh pass, in 2 h 58 min (four
stubborn markers held for three passes of about 10 to 15 minutes each).
Antenna check: 0 net and 0 pin violations.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Stage
     - RTL of record, same outline
     - This run
   * - synthesis
     - 33,171 cells
     - 35,368 cells, 10,608.8 um2
   * - clock tree
     - setup -15.7 ps, hold -71.8 ps
     - setup -6.1 ps, hold -93.3 ps
   * - global route
     - setup -9.2 ps (-123.5 ps), hold -58.5 ps, 0 overflow
     - setup -19.2 ps (-231.4 ps), hold -45.6 ps, 0 overflow, 41,496 cells
   * - detailed route, on its extraction
     -
     - setup -11.5 ps, hold -36.3 ps, 0 markers

The first routed ECO round found 104 setup endpoints (worst
``xb_exp_addr[10]``) and 294 hold endpoints (worst
``command_in_addr[23]``, -990.4 ps in all), resized 92 cells and inserted
258 hold buffers, and then stopped in its incremental global route::

   eco: 1984 nets to route again
   [ERROR GRT-0116] Global routing finished with congestion.
   Error: eco.tcl, 206 GRT-0116

The round now lets the incremental global route finish with its overflow
and leaves it to the detailed route (``flow/tcl/eco.tcl``).

With that change the round went on to its detailed route, which began from
6,414 markers after its first pass (22 minutes), about two thirds of the
full route's first pass, and was in its second pass at landing. Whether it
converges is not known. Its 258 hold buffers, most of them on the command
and export inputs (``command_in_addr``), are more than the rounds of the RTL
of record needed, and where they were placed has not been examined yet.

Nothing of this run has been signed off, and the stage databases stay on
the machine only.
