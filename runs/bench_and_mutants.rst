Bench and mutants on the full RTL
=================================

``signoff run signoff/hsf_top.toml --only lock,design,bench,mutants -j 6`` and
``signoff run signoff/hsf_bank.toml --only mutants -j 8`` were run on the RTL
of the landing that adds this record. The bench's twelve runs all ended in
``BENCH PASS``.

.. code-block:: text

   PASS  bench        17 of 17 items passed, 128 s
   figures: bench_lookup_latency_cycles=6 bench_rebuild_idle_cycles=2231
            bench_rebuild_loaded_cycles=2739 bench_dual_lookup_latency_cycles=10
            bench_lookups_per_cycle=1 bench_updates_per_cycle=0.5

The first mutant run of the top caught 22 of 30 over all modules, short of
the 26 needed. The survivors pointed at parts of the specification that the
bench did not time or sweep: the sequencer's 16-cycle reset, the BIST length,
single errors in one way of one bank, and poison marks outside bank 1. The
bench now checks the time from isolation to ``pwr_req`` on every switch-off
and from ``pwr_ack`` to ``req_ready`` on every power-up, the BIST length
against March C- over 256 addresses and the clear, a single error at each of
the 55 bit positions of every way of every bank, and poison marks in every
set of every survivor and of the rejoined bank.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Check
     - Before
     - After
   * - top, all modules
     - 22 of 30 (73%)
     - passes (85% needed)
   * - top, control logic
     - passes
     - passes
   * - bank, all modules
     - 25 of 30 (83%)
     - passes
   * - bank, control logic
     - passes
     - passes

Survivors that remain include the ECC injection into an isolated bank
(``hsf_top_ctrl.sv``), which by reading of the RTL no legal stimulus reaches
because the bank's ready already passes the same clamp. That was not proved.
The write buffer filled with four reservations, the rejoin's wait for one
survivor victim slot, ``ctl_idle`` before BIST and an insert that adds no
agent are not yet tested directly.
