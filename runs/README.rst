Palpa-PCS runs
==============

One row per run that decided something. Timing is at the slow corner (SS, 0.63 V, 100 C) with 5%
OCV, 10% on the typical-only macros and the specification's uncertainty, with ideal clocks before
the clock tree. Every figure that rests on the SRAM macros' typical-only views is an estimate.
The RTL freeze and its area figures are recorded in `rtl-freeze <rtl-freeze.rst>`_. Trials fp1 to
fp4 stop at global routing, where setup and hold are read with global-route parasitics.
``signoff.csv`` holds the 19 figures of the signoff-seventeenth run's ``--record`` (equal to the
sixteenth run's).

.. list-table::
   :header-rows: 1
   :widths: 16 12 10 10 10 10 8 8 16

   * - run
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - cells
     - area (um2)
   * - `first-synthesis <first-synthesis.rst>`_ (LOCK_CANDIDATES 4)
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 112,363
     - 20,153
   * - `first-synthesis <first-synthesis.rst>`_ (LOCK_CANDIDATES 1)
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 111,764
     - 20,071
   * - `first-placement <first-placement.rst>`_
     - detailed placement
     - +85.8
     - 0
     - -12.0
     - 
     - 
     - 110,106
     - 15,331 cells, 6,086 macros
   * - `placement-lock1 <placement-lock1.rst>`_
     - detailed placement
     - +86.2
     - 0
     - -12.9
     - 
     - 
     - 108,339
     - 15,240 cells, 6,086 macros
   * - `placement-lock1 <placement-lock1.rst>`_, clock cells held (failed)
     - global placement
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - `clock-tree-trials <clock-tree-trials.rst>`_
     - clock tree (no routing)
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - `signoff-first <signoff-first.rst>`_ (failed, out of memory)
     - detailed routing
     - +17.3
     - 0
     - -19.2
     - 0
     - 
     - 136,071
     - 
   * - `global-route-layers <global-route-layers.rst>`_
     - first detailed routing iteration (trial)
     - 
     - 
     - 
     - 0
     - 
     - 
     - 
   * - `signoff-full <signoff-full.rst>`_ (sign-off FAIL)
     - sign-off and project checks on the GDS
     - -660.6
     - -10,060
     - -67.7 (FF)
     - 0
     - 0
     - 136,071
     - 17,791 cells, 6,086 macros
   * - `clock-distribution <clock-distribution.rst>`_ fp1: new floorplan, flop dividers, tree builder
     - clock tree (no routing)
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - `floorplan-notch <floorplan-notch.rst>`_ fp2: gated division, first own tree
     - repair at global routing (stopped on a script fault)
     - +13.0
     - 
     - -130.6
     - 0
     - 
     - 
     - 
   * - `clock-distribution <clock-distribution.rst>`_ fp3: clock block at the pin, balance
     - balance at global routing (stopped on EST-0104)
     - -124.6
     - 
     - -64.1
     - 0
     - 
     - 
     - 
   * - `floorplan-notch <floorplan-notch.rst>`_ fp4: commit 05c9323, chains by the table
     - hold repair after global routing
     - +10.9
     - 
     - -10.1 (FF, 17 endpoints)
     - 0
     - 
     - 
     - 
   * - `clock-distribution <clock-distribution.rst>`_ fp5: fp4's placement, balance on global routing only
     - setup repair at global routing
     - +25.4
     - 
     - -43.6 before hold repair
     - 0
     - 
     - 
     - 
   * - `ci-time <ci-time.rst>`_ ci-trial: commit 20c7aa7, make test from a clean checkout
     - global placement and CI's checks (pass, 2,365 s)
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - `repair-stages <repair-stages.rst>`_ eco1: ECO on signoff-full's routed database
     - ECO repair; its routing stopped at 40 GB, a fifth done (failed)
     - -656.2 before
     - 
     - -47.2 before
     - 
     - 
     - 
     - 
   * - `eco-vt <eco-vt.rst>`_ vt1: threshold-voltage swaps on signoff-full's routed database
     - ECO sessions (trial, no fill or sign-off)
     - -487.0 (-656.2 before)
     - 
     - -60.8 (FF; -67.7 before)
     - 
     - 
     - 
     - 
   * - `signoff-second <signoff-second.rst>`_ (stopped): commit 566409d, clean checkout
     - detailed routing, third iteration (not converging)
     - +22.7 (GR, after repair)
     - 
     - +6.2 (FF, placement estimate)
     - 0
     - 10,359 (router)
     - 
     - 
   * - `signoff-second <signoff-second.rst>`_ ndr1: its tree database with the rule's minimum width
     - first detailed routing iteration, 80% (stopped at the session's end)
     - 
     - 
     - 
     - 0
     - 18,642 at 80% (24,184 before)
     - 
     - 
   * - `signoff-third <signoff-third.rst>`_ (stopped): commit 6431230, stages to placement from the cache
     - global routing, 48 extra iterations with overflow (not converging)
     - +28.3 (GR, after repair)
     - 
     - +10.0 (FF, placement estimate)
     - not cleared
     - 
     - 
     - 
   * - `tree-speed <tree-speed.rst>`_ t1: hold repair from global-route parasitics
     - hold repair after the tree
     - 
     - 
     - +10.0 (FF, 14,548 buffers)
     - 
     - 
     - 
     - 
   * - `tree-speed <tree-speed.rst>`_ t2: smaller trunk groups
     - clock balance (stopped: no faster)
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - `tree-speed <tree-speed.rst>`_ t3: clocks on M6 and M7 only
     - clock balance (stopped: global routing not converging)
     - 
     - 
     - 
     - not cleared
     - 
     - 
     - 
   * - `tree-speed <tree-speed.rst>`_ t4: commit b27dcdd, clk_reg balanced in shift mode
     - global routing; detailed routing trial
     - +12.7 (GR, after repair)
     - 
     - +10.0 (FF, 10,679 buffers)
     - 0
     - 
     - 
     - 
   * - `tree-speed <tree-speed.rst>`_ t5: commit 3573423, the balance sessions alone
     - clock balance, shift-mode balance in three rounds
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - `signoff-fourth <signoff-fourth.rst>`_ (stopped): commit 96c988d, clean checkout
     - detailed routing, first iteration
     - +14.1 (after the tree stage's setup repair)
     - 
     - 11,356 hold buffers
     - 0
     - 
     - 
     - 
   * - `clock-wide-rule <clock-wide-rule.rst>`_ t6: wide rule on driver and trunk nets
     - clock balance (global routing overflow, GRT-0228)
     - 
     - 
     - 
     - 1 (M6)
     - 
     - 
     - 
   * - `clock-wide-rule <clock-wide-rule.rst>`_ t7: wide rule on trunk nets, trunk buffers moved
     - clock tree global routing
     - 
     - 
     - 
     - 2 (M5, M6)
     - 
     - 
     - 
   * - `signoff-fifth <signoff-fifth.rst>`_ (SIGNOFF FAIL): commit df32213, clean checkout, empty build
     - sign-off
     - +6.7 (SS, extracted)
     - 0
     - -28.8 (SS, shift mode; 20 endpoints)
     - 0
     - 0
     - 123,511
     - 16,693 cells, 6,086 macros
   * - `signoff-sixth <signoff-sixth.rst>`_ (failed): commit adc0c15, stages to routing from the cache
     - closing ECO, detailed routing killed out of memory
     - 
     - 
     - 448 ECO hold buffers (not routed)
     - 
     - 
     - 
     - 
   * - `clock-balance <clock-balance.rst>`_ tb: balance held by each subtree's latest pin
     - clock balance
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - `signoff-seventh <signoff-seventh.rst>`_ (SIGNOFF FAIL): commit 6999346, clean checkout, empty build
     - sign-off
     - +8.8 (SS, extracted)
     - 0
     - -11.7 (FF, shift mode; func met)
     - 0
     - 0
     - 122,665
     - 16,626 cells, 6,086 macros
   * - `signoff-eighth <signoff-eighth.rst>`_ (SIGNOFF FAIL): commit 8b34edf, clean checkout, empty build
     - sign-off
     - +3.7 (SS, extracted)
     - 0
     - -7.1 (SS, shift mode; func met)
     - 0
     - 0
     - 123,081
     - 16,656 cells, 6,086 macros
   * - `eco-second-round <eco-second-round.rst>`_ eco3: a second ECO round and a third routing
     - detailed routing, extracted
     - -93.7 (SS)
     - 
     - -1.1 (SS, shift mode)
     - 0
     - 0
     - 
     - 
   * - `signoff-ninth <signoff-ninth.rst>`_ trial eco4: the ECO along kept guides, on the eighth run's first routing (killed for memory in detailed routing)
     - detailed routing, first iteration
     - 
     - 
     - 
     - 
     - 38,658
     - 
     - 
   * - `signoff-ninth <signoff-ninth.rst>`_ (SIGNOFF FAIL, then OPEN): commits 93d721f to routing, empty build; a88164d from the ECO; 8361cbb sign-off again
     - sign-off
     - +30.3 (SS, extracted)
     - 0
     - +4.6 (FF, func)
     - 0
     - 0
     - 122,450
     - 16,577 cells, 6,086 macros
   * - `clock-vt-balance <clock-vt-balance.rst>`_ trial vt1: clock balance by threshold on the ninth run's ECO-routed database (commit fc7c19f's first version)
     - threshold ECO, extracted
     - +30.3 (SS)
     - 0
     - -7.1 (SS, func)
     - 
     - 
     - 
     - 
   * - `clock-vt-balance <clock-vt-balance.rst>`_ trial vt2: the balance ahead of the buffering ECO, on the ninth run's first routing (fc7c19f, stopped before the ECO's routing)
     - ECO repair sessions, extracted
     - +32.3 (SS, before the hold sessions)
     - 
     - 
     - 
     - 
     - 
     - 
   * - `signoff-tenth <signoff-tenth.rst>`_ (SIGNOFF OPEN, release 1.0): commit fc7c19f, clean checkout, empty build
     - sign-off
     - +32.8 (SS, extracted)
     - 0
     - +4.8 (FF)
     - 0
     - 0
     - 122,280
     - 16,565 cells, 6,086 macros
   * - `signoff-eleventh <signoff-eleventh.rst>`_ baseline: release 1.0's flow (618c849) built again to the first routing, and the ECO design session with the new steps on it (acd8aa9's stopped on a Tcl error; 4217ee7 and c9b8e21 ran, stopped before the ECO's routing)
     - ECO design session, extracted
     - -35.1 (SS, before the ECO)
     - 
     - 
     - 0
     - 
     - 
     - 
   * - `signoff-eleventh <signoff-eleventh.rst>`_ (SIGNOFF FAIL): started from a clean checkout of acd8aa9 with an empty build, moved to c9b8e21 before the ECO stage
     - sign-off
     - +34.0 (SS, extracted)
     - 0
     - +0.9 (FF, shift)
     - 0
     - 0
     - 120,050
     - 16,404 cells, 6,086 macros
   * - `signoff-twelfth <signoff-twelfth.rst>`_ (failed): clean checkout of 0d640e9 (the four RTL mends) with an empty build, stopped in the route stage's global routing
     - global routing (stopped, overflow at the MAC pins)
     - 
     - 
     - -103.7 (FF, before the tree's hold repair)
     - 300 to 400 units
     - 
     - 
     - 
   * - `signoff-twelfth <signoff-twelfth.rst>`_, second attempt (failed): c784e65, M4 and M6 offered whole at the MAC pins, from the same tree database
     - global routing (stopped)
     - 
     - 
     - 
     - 426 units
     - 
     - 
     - 
   * - `signoff-twelfth <signoff-twelfth.rst>`_, trial (failed): clk_div4_out's port buffer moved to the branch that clocks the most MAC output registers, from the same placement
     - clock tree and repairs (stopped)
     - 
     - 
     - -103.7 (FF, before the tree's hold repair)
     - 
     - 
     - 
     - 
   * - `signoff-thirteenth <signoff-thirteenth.rst>`_ (not signed off): clean checkout of 9d83e22, then a7720ff from the tree stage on, with an empty build; clk_div4_out's port buffer one level above the leaves
     - sign-off
     - +4.0
     - 0
     - -16.5 (shift, FF)
     - 0
     - 0
     - 125,678
     - 16,971
   * - `signoff-thirteenth <signoff-thirteenth.rst>`_, diagnostic (failed): clock nets on M6 and M7 only, global routing of the tree database
     - global routing (stopped, clock rules dropped)
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - `signoff-thirteenth <signoff-thirteenth.rst>`_, diagnostic: a repeater on each trunk net, global routing of the tree database
     - global routing
     - 
     - 
     - 
     - 0
     - 
     - 
     - 
   * - `clock-tree-fourteenth <clock-tree-fourteenth.rst>`_: six tree trials on the thirteenth run's placement
     - clock balance (no routing)
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - `signoff-fourteenth <signoff-fourteenth.rst>`_ (not signed off): clean checkout of 666833f, the thirteenth run's placement; trunk, branch and leaf with macro leaves in the branches' groups, the flow's shift-mode Liberty and via resistance as sign-off's
     - sign-off
     - +21.1
     - 0
     - +5.7 (FF)
     - 0
     - 0
     - 118,875
     - 16,432
   * - `signoff-fifteenth <signoff-fifteenth.rst>`_ (stopped): checkout moved to c39bf10, from the ECO stage; a clock pad out, port buffers beside their pins, a leaf split with its twin on the branch net
     - finish
     - +26.4 (flow)
     - 0
     - -7.1 (FF, flow)
     - 0
     - 0
     - 
     - 
   * - `signoff-sixteenth <signoff-sixteenth.rst>`_ (SIGNOFF PASS, every target met; not a clean run, so not sign-off): checkout moved to 4661c6e, from the ECO stage, and to 0591427 (pending file emptied) before sign-off; the leaf split ahead of the repair with its twin on the leaf's own net
     - sign-off
     - +26.3
     - 0
     - +1.2 (FF)
     - 0
     - 0
     - 118,966
     - 16,439
   * - `signoff-seventeenth <signoff-seventeenth.rst>`_ (SIGNOFF PASS, signed off): clean checkout of f769e32 with an empty build, end to end; the same final database as signoff-sixteenth, byte for byte
     - sign-off
     - +26.3
     - 0
     - +1.2 (FF)
     - 0
     - 0
     - 118,966
     - 16,439
