Floorplan check on a flipped macro
==================================

``scripts/check_floorplan.tcl`` was run on a copy of the placed bank in which
macro 0 (``g_sram[0].u_sram.u_ram``) had been turned from MY to R0, so that its
pins face the west edge of the core instead of column A. The copy was made in a
scratch OpenROAD session:

.. code-block:: tcl

   read_db build/flow/hsf_bank/8_resize.odb
   set inst [[ord::get_db_block] findInst {g_sram[0].u_sram.u_ram}]
   $inst setPlacementStatus PLACED
   $inst setOrient R0
   $inst setPlacementStatus LOCKED
   write_db build/flow/fault/flipped.odb

The check, with the settings of ``floorplan-check``, exited with 1:

.. code-block:: text

   check: hsf_bank, 4 macros, core 179.28 x 110.16 um
   FAIL  keep-outs: 4 of 4 macros have a halo, 1917 cells inside one
   FAIL  macro orientation: R0 R0 MY R0 against MY R0 MY R0
   FAIL  ECC columns: column A 5.96 um, column B 22.68 um, at least 8 um and equal
   check: 3 checks failed

Turning the macro in place also moved its outline over placed cells, which the
keep-out and column checks report beside the orientation. On the unchanged
database every check passes. The top's checks (regions, channels, bands, pin
sides and bumps against sites) were not tried on a bad input.
