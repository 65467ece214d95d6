The top with tie cells and the views' slew limit, routed
========================================================

The top of record before this, ``top-eco-10``, was built before the bank's
views limited their inputs' slew and before the floorplan gave each tie load
its own tie cell (``top_eco_12.rst``). Two tops were built with the flow as
it now stands, both by ``flow/flow.mk`` on 8 threads with ``TOP`` set to a
folder of its own and ``BANK_VIEWS`` set to a copy of the views that the
current ``bank_timing.tcl`` writes from ``bank-eco-7`` (so make does not reach
the bank's chain): ``top-route-8`` from the floorplan on, and ``top-route-9``
from the global route on, with the change below. The fix round
(``13_eco4``) of ``top-route-9`` ran by hand with the flow's script and
settings, on the views of ``bank-eco-8``, the bank that is signed off, and
so did the fill and the GDS (merged with ``bank-eco-8``'s GDS).

``top-route-8``: the ECO's slew repair without wires
----------------------------------------------------

Worst setup and hold in each stage's own timing (SS and FF):

.. code-block:: text

   11_grt            -12.9 ps   hold -46.6 ps   (0 overflow)
   12_route          -43.2 ps   hold -36.8 ps   (0 markers)
   13_eco (routed)   -52.8 ps   hold   0.0 ps   (the round's own view before its route: +5.0 / +5.0)
   13_eco2 (routed)  -74.4 ps   hold  +5.2 ps

Each routed ECO round made setup worse. The worst path after the second,
bank 0's secondary result into bank 3's ``xb_sri_presence[10]``, in sta on
each database's own extraction (SS):

.. code-block:: text

   12_route:  _27087_/Y (AND2x6) -> u_bank3/xb_sri_presence[10]   49.4 fF, 496.0 ps slew, wire 165.1 ps
   13_eco2:   _27087_/Y -> wire19039 -> wire19204 -> wire19203 -> wire19038 -> wire19198 (each BUFx2)
              -> u_bank3/xb_sri_presence[10]                      buffers 19.4, 35.4, 111.3, 75.1, 50.8 ps

The merge gate sat 207 um from bank 3's pin with no buffer on the net after
the tree and after the global route, though the electrical repairs run with
an unbuffered wire limit of 60 um, and reached the pin with 496 ps of slew,
against the bank view's limit of 80 ps. The global route's setup repair,
which runs after its electrical repair, removed 392 buffers in that stage;
which of them sat on this net was not traced, but a second electrical repair
after the timing repairs (below) found 571 long wires on the same placement. The routed ECO's slew repair then buffered
it with BUFx2 on new nets that had no parasitics until the round's route, so
the round's own sizing saw nothing to mend, and the extraction after the
route found the chain 122 ps slower than the one wire. The first form of the
fix round (``13_eco4``) on that database took the worst setup from -74.4 to
-32.7 ps by sizing those buffers up (50 swaps); it was stopped in its route,
since the cause lay earlier.

The change: at the top, the global route now repairs slew once more after
its timing repairs and then wins back setup without removing buffers
(``HSF_SLEW_AGAIN``; ``flow/README.rst``, ``11_grt``). On this database the
second repair found 571 long wires and put 686 buffers on 573 nets.

``top-route-9``
---------------

.. code-block:: text

   11_grt            -19.5 ps   hold -46.6 ps   TNS -132.9 ps   (0 overflow)
   12_route          -49.2 ps   hold -37.7 ps   (0 markers)
   13_eco (routed)   -23.9 ps   hold  +1.4 ps   (165 hold buffers, 268 registers clocked later; no slew buffers)
   13_eco2 (routed)  -25.7 ps   hold  +5.2 ps
   13_eco4 (own)     -19.7 ps   hold  +3.4 ps   (17 swaps; SS, TT and FF, on the views of bank-eco-8)

The global route's second slew repair cost 6.6 ps of setup at the global
route, and saved the ECO rounds from the blind buffers: the first routed
round now gains 25 ps where ``top-route-8``'s lost 10. The hold miss at the
global route (-46.6 ps in both runs) is the power controller's acknowledge
``pwr_ack[1]`` into sequencer 1's ``ack_q``: the input delay's reference
register and ``ack_q`` share 580 ps of clock path (the delay chain that
balances the top to the banks), which OpenSTA gives no reconvergence credit
between an input's reference pin and a capturing register, and the global
route's hold repair stopped on it (RSZ-0064) though the path had 188 ps of
setup slack; the routed ECO's repair mended it.

What the fix round leaves: bank 0's secondary results into bank 3
(``xb_sri_presence[14]`` -19.7 ps, ``xb_sri_error[0]`` -12.8 ps,
``xb_sri_presence[6]`` -4.1 ps), where no swap of a size or threshold on the
path gains any more; those paths cross 490 um of the strip from one outer
bank to the other, with bank 0's output 467 ps after its clock pin and
bank 3's view asking 111 ps of setup.

The fix round's changed cells and their neighbours' nets (104) were routed
again to 0 markers.

Sign-off: ``top-signoff-13``
----------------------------

``signoff run signoff/hsf_top.toml`` (8 jobs) on ``top-eco-15`` (the fix
round's database after fill) with the bank of ``bank-signoff-9``:
``SIGNOFF OPEN hsf_top (not signed off): 29 passed; open: slack``. From its
``report.json`` and reports:

.. code-block:: text

   setup, SS: func, func_off1, func_off2 -21.9 ps (3 endpoints, -45.3 ps in all); func_off0 +2.4 ps; func_off3 +1.9 ps
              u_bank0/xb_sro_presence[14] -> u_bank3/xb_sri_presence[14]  -21.9 ps
              u_bank0/xb_sro_presence[6]  -> u_bank3/xb_sri_presence[6]   -12.3 ps
              u_bank0/xb_sro_error        -> u_bank3/xb_sri_error[0]      -11.1 ps
   setup, TT +112.4 ps, FF +169.1 ps; shift +4655.7 ps
   hold: +14.3 ps at SS, +6.2 ps at TT, +3.6 ps at FF, every mode
   electrical: 37 of 37 (no slew miss at the banks' inputs against the views' 80 ps)
   levels: build/signoff/hsf_bank/report.json says PASS
   drc 0, lvs clean, router markers 0
   ir: VDD 0.948%, VSS 1.385%, VDD_B0 1.251%, VDD_B1 1.443%, VDD_B2 1.323%, VDD_B3 1.305% (at most 1.8)
   placed cells 30,900, cell area 4,074 um2, power 223.3 mW

Against ``top-signoff-11`` (-12.9 ps, 17 endpoints, -73.1 ps in all, with
``pwr_ack[0]`` -3.5 ps in ``func_off0``): the worst figure is 9 ps worse,
on three endpoints instead of 17, and the acknowledge and the crossbar's
secondary lookup registers pass. ``top-signoff-11``'s top, timed against the
bank's present views, would fail their slew limit at the banks' inputs
(165 pins on its wires, ``top_eco_12.rst``), which this top meets, so this is
the top of record.

Flat timing and measurements on this pair
-----------------------------------------

``make -k measure-all`` on ``bank-signoff-9`` and ``top-signoff-13``: the
utilisation, channels, SLVT share (3.2% in all), insertion and skew
measurements pass (banks +14.5 to +42.7 ps after the top's registers at
SS); flat timing fails setup at SS in every functional mode and passes the
rest:

.. code-block:: text

   func, func_off1, func_off2 SS  setup -53.1 ps (-1.49 ns in all in func)   hold +8.1 ps
     u_bank0 to u_bank3   -53.1 ps, 60 endpoints  u_bank0/u_update.sro_presence[14] -> u_bank3/u_rspq.rsp_presence[14]
     u_bank3 to u_bank0   -26.5 ps, 57 endpoints
     top to u_bank0       -17.7 ps, 223 endpoints (g_seq[2].u_seq.iso -> u_bank0/u_rspq.rsp_presence[7])
   func_off0 SS  -20.2 ps;  func_off3 SS  -17.7 ps;  every mode at FF: hold +3.6 ps
   shift SS  setup +4219.3 ps

On the pair before (``bank-signoff-7``, ``top-signoff-11``) flat timing read
-80.8 ps and -2.72 ns in all in ``func``. The top's own run reads the same
crossing into bank 3 at -21.9 ps: the rest lies inside bank 3, after its
pin, which the bank's view gives one setup time whatever the edge. The
gate-level simulations (``make sim-all``) were started on this pair as
well: the UPF check and the bank's scan shift passed (``scan: PASS (0
errors)``); the top's scan shift, the unknown-state and the isolation
simulations had not finished when this was written, so the README's rows
for them still name the runs on ``bank-signoff-7`` and ``top-signoff-10``.
