A whole layout with permitted hold cells and stage setup margins
================================================================

This run builds revision 3 anew by the whole flow at commit 1961ad4, with
three changes to the flow: hold repair no longer frees the HB delay cells,
which the kit's don't-use list bars (``*xp*_ASAP7*``); setup is repaired at
placement to 175 ps, after the tree to 140 ps and at global route to 50 ps,
the worst losses that release 1.2's layout measured (signoff-08); and the
tree stage's tap balancing takes the block's ``core_clock``. It ran on the
RTL of release 1.3, before the backlog estimate was mended, so it is a trial
of the flow and not a release. The checkout was a worktree of this machine's
repository with an empty build folder, and it ran beside the testbench and
RTL work.

Run
---

``make gds THREADS=8`` from 17:55 UTC on 2026-12-27. The tree stage stopped
at once with ``divide by zero`` in the clock driver sizing: after two
rounds one trunk net, ``clk_core_trunk_21_net``, still had a load over the
50 ps goal with a BUFx24 and a single load, and the split into two halves
left one half empty. A largest driver with one load is now left as it is
and named (commit 734e69a), and the run went on from the tree at 18:14. The
route ended at 20:10 and the GDS at 20:11. ``signoff run
signoff/dronero_ore.toml -j 6`` then ran on ``build/pnr/final.*`` with the
locked copy beside the worktree (20:15 to 20:49), and ``make stage-margins``
in the same build.

.. list-table:: Stage times and peak memory
   :header-rows: 1

   * - stage
     - time
     - peak
   * - placement with setup repair
     - 13 min
     - -
   * - tree
     - 15 min 39 s
     - 2.4 GB
   * - global route with repair
     - 23 min 41 s
     - 3.4 GB
   * - detailed route (14 threads, 0 violations)
     - 70 min 56 s
     - 29.0 GB
   * - timing ECO, setup and hold
     - 6 min 17 s
     - 2.4 GB
   * - fill and GDS
     - 48 s
     - 1.1 GB

Detailed routing took 71 minutes against 45 in trial-01. Its first pass
left 17,508 violations (1,936 after the first repair pass, 870 after the
second, 0 at the end). The hold buffers are the likely cause: 4,880
BUFx2_ASAP7_75t_R take the place of about 3,100 HB4xp67_ASAP7_75t_R, and
2,785 of them stand within 10 um of an SRAM, whose pins are all on one
edge. We did not map the violations by place.

Repairs
-------

::

    place: setup WNS -2.9 ps before repair
    [INFO RSZ-0094] Found 2763 endpoints with setup violations.
    [INFO RSZ-0051] Resized 3133 instances: 196 up, 0 up match, 0 down, 2937 VT
    place: setup WNS 152.1 ps after repair to a 175 ps margin
    cts: after repair: ss setup WNS 79.9 TNS 0.0, hold WNS 30.2 TNS 0.0 ps
    cts: after repair: ff setup WNS 243.1 TNS 0.0, hold WNS 12.2 TNS 0.0 ps
    groute: ss setup WNS 52.4 TNS 0.0, hold WNS 31.9 TNS 0.0 ps
    groute: ff setup WNS 245.3 TNS 0.0, hold WNS 12.1 TNS 0.0 ps
    eco setup: 0 cells swapped to another threshold voltage
    eco hold: 0 cells swapped to another threshold voltage

The tree stage inserted 4,556 hold buffers and global route 324, every one
BUFx2_ASAP7_75t_R, the least leaky Vt of the buffer with the most hold delay
per area that the list permits. The placement repair mostly swapped Vt
(2,937 of 3,133 cells) and left 246 endpoints under its margin, the tree's
left 439 under 140 ps, and global route left none under 50 ps.

Sign-off
--------

::

    FAIL  record       23 of 24 items passed, 0 s
            fail setup_slack_ns: 0.043797, recorded as 0.008327 (within 0.0235)
    SIGNOFF FAIL dronero_ore (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

Every check but ``record`` passed, with ``lock`` judged. ``record`` holds
the figures to release 1.3's recorded ones, and this layout has 35.5 ps more
setup slack. A release run writes its own record.

.. list-table:: Sign-off figures against release 1.3
   :header-rows: 1

   * - figure
     - release 1.3 (signoff-09)
     - this run
   * - setup WNS at SS, TT, FF
     - +8.3, +145.3, +200.3 ps
     - +43.8, +211.8, +267.4 ps
   * - hold WNS at SS, TT, FF
     - +24.9, +15.8, +4.1 ps
     - +5.6, +9.6, +6.3 ps
   * - clock arrival at SS, clk_core and clk_ctrl
     - 345.2, 429.0 ps (our report)
     - 346.2, 422.3 ps (sign-off)
   * - clock slew, skew
     - 42.3 ps, -
     - 51.8 ps, 53.8 ps
   * - cell area without macros
     - 9,639 um2
     - 9,730 um2
   * - power at TT
     - 79.47 mW
     - 79.79 mW (clock 6.47, leakage 1.28)
   * - IR drop
     - VDD 1.50%
     - VDD 1.50%

Stage margins
-------------

::

    groute margin 40 ps from 3250 endpoints under 235 ps there (worst loss -38.9 ps)
    place margin 165 ps from 1786 endpoints under 235 ps there (worst loss -161.4 ps), over 10% of the period
    cts margin 110 ps from 2798 endpoints under 235 ps there (worst loss -106.0 ps)
    worst slack by stage: place 139.2, cts 87.3, groute 52.4, signoff 43.8
    place margin 175 ps (this run's drift gives 165): 26494 endpoints meet it, 0 of them fail at sign-off; 246 are under it at the stage; 0 near-critical endpoints lose more than it
    cts margin 140 ps (this run's drift gives 110): 26301 endpoints meet it, 0 of them fail at sign-off; 439 are under it at the stage; 0 near-critical endpoints lose more than it
    groute margin 50 ps (this run's drift gives 40): 26740 endpoints meet it, 0 of them fail at sign-off; 0 are under it at the stage; 0 near-critical endpoints lose more than it

The margins that release 1.2's run measured cover this run's drift at every
stage (165, 110 and 40 ps against 175, 140 and 50 ps), and the check passes.
The sign-off column of the check is our own extraction, not sign-off's.

Not run
-------

Our clock report, the scan shift, the size and SLVT checks and the hand-off
views were not run on this build; the release run runs them.
