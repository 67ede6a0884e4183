Release 1.1 rebuild
===================

The release 1.1 build ("Release 1.1 build") was of the RTL before two repairs of commit 752b8c4: a completion of a new use of a slot owner's ID no longer clears the line's counter, and a register access acknowledged before a core reset keeps `reg_ack` until `reg_req` falls and is not performed again. Both repairs are laid out once, in a new build of both levels from an empty build folder, which also carries the load slew split of commit 65d22cd that the first build lacked.

A clean clone of commit 752b8c4 started `make signoff RECORD=--record` on this machine, with eight threads for the flow and fourteen for detailed routing. The route stage stopped at its gate, and the clone was brought to commit 3ac53b3, which changes that stage alone, and `make finish` resumed from it. Commits 7be3984 to 070f057 in between changed the sign-off patience, the testbench and documents, which no stage reads.

Bench and function checks
-------------------------

On commit 070f057, CI on a clean checkout passed in 30 minutes: `signoff run signoff/fpa.toml --only lock,design,bench,coverage,mutants` passed design, bench, coverage and mutants (the twelve runs in 188 s), the flow through placement, `signoff --early` on both levels, the floorplan check and its self-test, and the reset check of the synthesized netlist.

Each new case fails on the RTL before the repairs (commit 15e5645) and passes after them:

.. list-table::
   :header-rows: 1

   * - Run
     - Before the repair
     - After
   * - `test=review5`
     - BENCH FAIL, 12 errors: "request of 8.2 on line 1e3112ffa8253 after the third NAK of 7.1 got verdict 0, expected NAK", "no activation for 7.1", "COUNT_ESCALATIONS after the new uses of 6.3 reads 00000002, expected 00000004"
     - BENCH PASS, seeds 1 to 10
   * - `test=core_reset`
     - BENCH FAIL, 12 errors at resets 17, 30, 44 and 50 cycles into the access: "reg_ack rose 2 times while reg_req was high", "reg_ack fell while reg_req was high", "PERSIST_THRESHOLD after a held read ... reads 00000055, expected 0000000c"
     - BENCH PASS, seeds 1 to 7

Resets 11 and 14 cycles into the access pass on both RTLs. There the reset comes after the core's acknowledge but before it reaches the port, and the old RTL performs the read again after the sweep, which the port cannot tell from a pending read.

Route stage gate
----------------

The route stage stopped at its gate before detailed routing::

    Error: route.tcl, 65 Route: setup WNS -33.0 ps at global route, under the -20.0 ps allowed for detailed routing

Of the 276 violating endpoints, 268 were launched by `u_age.update_select[32]_reg`, which reaches the find-oldest tree's first level (`u_age.g_tree_first[*]`) through about 30 cells. Its clock arrived at 493.5 ps at SS and the capturing group registers' at 346.2 ps. It hangs on `clkbuf_leaf_9_clk_regs`, at the far end of a 50 um branch of the M5 and M6 net of `clkbuf_2_1__f_clk_regs`. That leaf buffer's input slew was 158.8 ps on the global routes against 62.9 ps on the placement estimate of the clock-tree stage, and its stage delay 116.7 ps against 60.7 ps. The second repair round had brought setup to -10.5 ps before its legalization and reroute, which left -33.0 ps, and the third round repaired hold alone.

On the saved database of that stage, `repair_timing -setup -sequence "vt_swap,swap"` took setup from -33.0 ps to -6.5 ps with 98 threshold-voltage swaps and 23 pin swaps, and hold stayed at +5.1 ps. Such swaps keep footprints and routes, so nothing is legalized or rerouted after them. Commit 3ac53b3 makes them the third round's setup repair, before its hold repair.

.. list-table::
   :header-rows: 1

   * - After
     - Commit 752b8c4
     - Commit 3ac53b3
   * - second round
     - setup -33.0 ps, hold +12.6 and -15.2 ps
     - the same
   * - third round
     - setup -33.0 ps, hold +12.6 and +5.1 ps, 3.73% SLVT
     - setup -2.9 ps, hold +12.6 and +5.1 ps, 3.87% SLVT

The long branch to `clkbuf_leaf_9_clk_regs` is still in the tree. The clock-tree stage balances on the placement estimate, which reads such branches as fast.

fpa
---

Stage times are each stage's own log. Setup is at SS, hold at SS and FF, each by the flow's own figures at that stage.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis, floorplan
     - 87 + 19 s
     - 61,486 cells, 8,082.8 um2; starting utilization 50.12% of the core less the keep-out
   * - global placement, placement
     - 542 + 137 s
     - 62,187 cells, 8,235.7 um2, setup +30.4 ps
   * - scan
     - 111 s
     -
   * - clock tree and its repair
     - 362 s
     - 65,367 cells, 8,761.6 um2, setup +0.6 ps, hold +6.5 and -9.9 ps
   * - global routing and three rounds of repair (3ac53b3)
     - 1,442 s
     - 66,160 cells, 8,856.8 um2, no overflow, setup -2.9 ps, hold +12.6 and +5.1 ps, 3.87% SLVT
