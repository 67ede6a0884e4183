Kit update
==========

The `fpa_eco` level is implemented and signed off on an updated ASAP7 kit. `scripts/kit_update.py` builds it under `build/kit_update/` from the installed ORFS platform. The update bans some standard cells and raises wire capacitance. Everything else in the kit is left as installed.

Banned cells
------------

A cell is banned if its function is a two-level AND-OR-invert or OR-AND-invert of 4 or 5 inputs, in any Vt. We find these by reading each output function from the Liberty and testing whether its complement (for AOI) or its dual (for OAI) is a sum of disjoint products that uses every input once. A cell named AOI or OAI must have the function that its name gives, and the script stops if it does not. The minimum-drive SLVT inverters and buffers are banned by name.

.. list-table::
   :header-rows: 1

   * - Vt
     - 4-input
     - 5-input
     - Other
     - Cells
   * - LVT
     - 13
     - 7
     -
     - 20
   * - RVT
     - 13
     - 7
     -
     - 20
   * - SLVT
     - 13
     - 7
     - 5
     - 25

The same 20 names are removed in each Vt:

- 4 inputs: `AOI211x1`, `AOI211xp5`, `AOI22x1`, `AOI22xp33`, `AOI22xp5`, `AOI31xp33`, `AOI31xp67`, `OAI211xp5`, `OAI22x1`, `OAI22xp33`, `OAI22xp5`, `OAI31xp33`, `OAI31xp67`
- 5 inputs: `AOI221x1`, `AOI221xp5`, `AOI311xp33`, `AOI32xp33`, `OAI221xp5`, `OAI311xp33`, `OAI32xp33`

SLVT also loses `INVx1`, `INVxp33`, `INVxp67`, `BUFx2` and `HB1xp67`. In all, 65 cells are removed from the three cell LEFs and 195 cell groups from 21 Liberty files (SS, TT and FF).

The three-level gates `A2O1A1Ixp33`, `A2O1A1O1Ixp25`, `O2A1O1Ixp33` and `O2A1O1Ixp5` stay in the kit. They have 4 or 5 inputs, but written as a sum of products one of their inputs appears in more than one product, so they are not two-level AOI or OAI gates. AOI and OAI gates of 6 or more inputs (`AOI222`, `AOI33` and up) stay as well.

Wire capacitance
----------------

Capacitance is raised by 12% on M1 to M3 and by 8% on M4 to M7, and resistance is unchanged. The products are exact decimals, so each new value is exactly the factor times the old one.

- Router RC (`setRC.tcl`): the `-capacitance` of each `set_layer_rc -layer` line is scaled. The `set_wire_rc -signal` and `-clock` estimates have no layer, so they take the larger factor (12%) and never make placement estimates lighter than the routed wires.
- Extraction rules (`rcx_patterns.rules`, the OpenRCX rules that sign-off uses for ASAP7): the coupling and fringe columns of every OVER, UNDER, DIAGUNDER and OVER/UNDER table of metals 1 to 7 are scaled. This comes to 3,050 non-zero values. The resistance tables, the separations, M8, M9 and Pad are unchanged.

.. list-table::
   :header-rows: 1

   * - Layer
     - Factor
     - Router capacitance before (fF/um)
     - After (fF/um)
   * - M1
     - 1.12
     - 1e-10
     - 1.12e-10
   * - M2
     - 1.12
     - 0.184542
     - 0.20668704
   * - M3
     - 1.12
     - 0.153955
     - 0.1724296
   * - M4
     - 1.08
     - 0.189434
     - 0.20458872
   * - M5
     - 1.08
     - 0.171593
     - 0.18532044
   * - M6
     - 1.08
     - 0.176146
     - 0.19023768
   * - M7
     - 1.08
     - 0.147030
     - 0.1587924

Note that the platform sets M1 to a negligible capacitance in the router RC, so the 12% there only matters in extraction.

Layout of the updated kit
-------------------------

`build/kit_update/asap7/` has the same relative paths as the platform for every file that our flow reads: `lef/` (technology, cell and regfile LEFs), `lib/NLDM/` (plain-text Liberty for the 45 corner, Vt and group combinations, and the regfile views), `setRC.tcl`, `rcx_patterns.rules` and `openRoad/make_tracks.tcl`. The script then runs `scripts/tech_setup.py` on it, so that `build/kit_update/tech/` holds the run-time Liberty in the same layout as `build/tech/`. The flow reads the updated kit when its platform path and `tech_dir` point at these two folders. `build/kit_update/report.txt` keeps the printout of the last run, and each folder has a `manifest.txt` of checksums.

`signoff/fpa_eco.toml` names the updated LEFs under `[platform]`, and the updated Liberty and extraction rules under each `[[corner]]`. The GDS and the LVS netlist remain the installed kit's, which still contain the banned cells but are only read for the cells that are placed.

Running
-------

.. code-block:: sh

   python3 scripts/kit_update.py
   python3 scripts/check_kit_update.py
   python3 scripts/check_kit_update.py --self-test

Each takes one to two minutes on one thread. The update is deterministic and rewrites only files whose content changed. `check_kit_update.py` compares the updated kit with the installed one. It holds every Liberty and LEF under `build/kit_update/` to be free of banned cells, which it recognizes by name independently of the update's function test. Every other cell must match the installed one character for character, in the same order, and the text outside the cells must be unchanged too. Every scaled capacitance must equal the installed value times its factor, and every other value and line must be unchanged. The self-test runs the check on a linked copy of the kit and then on eleven spoiled copies (a banned cell put back in a Liberty, a run-time copy and a LEF, a kept cell changed or removed, wrong factors, a changed resistance, a scaled M8 rule and a missing rules file). It passes only if the good copy passes and every spoiled one fails with the expected message.

The updated kit is read by OpenROAD (LEF, Liberty and `setRC.tcl`) and its rules file by OpenRCX, in the ECO stages and in `signoff run signoff/fpa_eco.toml`.
