# Dronero-ORE

Dronero-ORE is the exchange gateway's order-response encoder with session
sequencing. It takes acknowledgments, fills, rejects and cancel confirmations
for 2,048 sessions on a 256-bit event bus, gives each response its session's
next outbound sequence number, formats it as a length-prefixed binary message
of 40 to 128 bytes, and packs the messages into 512-bit TCP segment payload
beats with a ones'-complement sum for the offload block. It is one flat ASAP7
block, `dronero_ore`, at 850 MHz, with eight 256x64 record SRAMs, one 2048x39
profile SRAM and an AXI4-Lite control port.

The design is **not signed off**. See the table below and `signoff/pending`
for what is open; the bench has no open item, so there is no `tb/pending`.

![Dronero-ORE after routing](doc/img/layout_routed.png) ![Dronero-ORE after placement](doc/img/layout.png)

On the left, the routed block of the second whole sign-off run (signoff-02,
commit 3ca3de3) drawn from its GDS by `scripts/gds_png.py`, with M4 red, M5
green, M6 blue and M7 yellow. On the right, the placed block (place-02, commit
16737dd) drawn by the report stage (`flow/lib/report.tcl`) with each region in
its own colour: the ingress strip on the west edge, the two bank columns
either side of the sequencer channel, the tall profile SRAM, lane 0 north,
lane 1 south, control in the south-west corner and the packer on the east
edge. The die is 143.4 by 229.0 um.

## Targets and measured results

Figures come from the runs named in `runs/README.rst`. Both whole sign-off
runs failed; the latest is signoff-02 at commit 3ca3de3, and the first,
signoff-01 at 9e98c04, is kept where it measured something that the second
did not change. The SRAM figures rest on the typical-only macro
models.

| target | limit | measured | run, commit |
|---|---|---|---|
| core clock | 1.176 ns at SS 0.63 V 100 C, 5% OCV | placed WNS -9.1 ps, TNS -85.8 ps (placement parasitics) | place-02, 16737dd |
| | | after the tree and repair: WNS +0.2 ps, hold +5.3 ps at SS and +5.0 ps at FF | cts-02, 317262e |
| | | global route before repair: WNS -78.1 ps; after repair at global route -20.4 ps | route-01, 4659ad6 |
| | | sign-off: setup WNS -99.1 ps at SS (437 endpoints), hold -1.1 ps at TT and -8.0 ps at FF | signoff-01, 9e98c04 |
| | | sign-off: setup WNS +6.1 (SS), +168.9 (TT), +226.7 (FF) ps; hold -6.1 (SS, 8 endpoints), +0.1 (TT), -6.3 (FF, 12 endpoints) ps | signoff-02, 3ca3de3 |
| control clock | 2.352 ns | met in the same runs | cts-02, 317262e |
| setup and hold uncertainty | 35 ps, 10 ps | in the SDC; `signoff --early` passes sdc | place-02 |
| port budgets | 590 ps events, 470 ps egress, 1,290 ps AXI4-Lite | in the SDC through `at_mean_arrival`; `signoff --early` passes | place-02 |
| insertion delay | 350 ps core, 420 ps control, at SS | 356.8 ps, 429.6 ps | cts-02, 317262e |
| skew | 80 ps at every corner | core 73.2 (SS), 68.2 (TT), 66.0 (FF); control 7.4, 6.0, 5.6 | cts-02, 317262e |
| | | routed, our script: core 75.2 (SS), 68.1 (TT), 65.6 (FF); control 7.4, 7.5, 7.8; mean insertion 332.6 and 407.5 ps at SS | signoff-02, 3ca3de3 |
| clock-pin slew | 60 ps at TT (sign-off's ASAP7 bar) | 123.8 ps, 1,721 of 12,642 pins over | signoff-01, 9e98c04 |
| | | 82.4 ps, 39 pins over; sign-off's clock skew 73.5 ps, arrival 323.5 and 402.4 ps at SS | signoff-02, 3ca3de3 |
| starting utilization | 53% | 53% (core 139.10 x 224.64 um); 56.6% after placement | place-02, 16737dd |
| outline | about 1.6:1, long edge vertical | 1.615:1 | place-02 |
| static IR drop | 3% per rail | VDD 15.1%, VSS 28.5%, in the ingress strip west of the banks (grid unchanged since signoff-01) | signoff-02, 3ca3de3 |
| event to first beat | at most 12 cycles without backpressure | 8 in the workload; the bound is asserted in every run and holds | bench, 65edf8f |
| event rate | 1,000 per 1,000 cycles with two lanes | 1,000 | bench, 65edf8f |
| egress beat rate | 1,000 per 1,000 cycles | 1,000 | bench, 65edf8f |
| size | about 50,000 placed instances | 53,824 placed (+7.6%), `LANES` = 2 | place-02, lanes |
| | | 63,323 after the tree, port buffers, repair and routing (+26.6%) | signoff-02, 3ca3de3 |
| SLVT share | at most 25% of instances | 0% | place-02 |
| | | 3.4% (2,141 of 63,314) after the ECO's swaps | signoff-02, 3ca3de3 |
| layer RC fit | 90% of nets over 20 um within 10%; global-route WNS within 25 ps of sign-off | 50.8% of 7,590 nets within 10%; global-route WNS +47.1 ps against +6.1 ps after the ECO (-53.5 ps before it) | signoff-02, 3ca3de3 |
| stage margins | no endpoint that met its placement margin fails at sign-off | margins of 545 ps (placement), 135 ps (tree), 115 ps (global route) leave none; global route repairs to 40 ps, the 5th percentile of the drift in signoff-01 | signoff-02, 3ca3de3 |
| sign-off | SIGNOFF PASS | SIGNOFF FAIL: slack (hold), clocks (pin slew), ir, routing and lvs (one grid short), drc (four grid rules) and record fail; 22 checks pass | signoff-02, 3ca3de3 |


## RTL freeze

The RTL is frozen at commit ceb7d22. From there on an RTL change needs a reason
from a report, a review or a failing test, written in its commit message, and
CI runs coverage with the bench and mutants.

## Documents

| document | what it holds |
|---|---|
| doc/interface.rst | ports, event and message layouts, segments, registers, resets: what is seen at the pins |
| doc/plan.rst | the implementation plan: pipeline, memories, backpressure, floorplan, clocks, power, budgets |
| doc/design_review.rst | review findings with their fixes and tests |
| doc/constraints.rst | port budgets and the reason for every timing exception |
| doc/models.rst | the reference and Murphi models, what they cover and find |
| runs/ | the table of runs and a record of each run that decided something |

## Tools

The project needs the tools of the `chip` machine image: OpenROAD, Yosys with
`read_slang`, Verilator 5, Icarus Verilog 13, KLayout, OpenROAD-flow-scripts'
ASAP7 platform (used where it lies, as the kit), Python 3 with pytest, and
`rumur` for the Murphi models. Sign-off is the installed `signoff` command;
only its verdict SIGNOFF PASS counts as signed off.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the sign-off command's lock, design and bench checks, the model tests,
the flow through global placement with its own checks, `signoff run --early`
on the placed database, and the floorplan and scan check. On a fresh clone of
commit 5c87798, `.ci/run` with HOME set to a folder that did not exist ended
`7 passed, 0 failed` after 24.4 minutes of steps (bench 8.6, flow through
global placement 14.0), run at the lowest priority beside a detailed route on
14 threads. That is over the 20-minute aim; the machine was not idle for a
cleaner figure. Other targets:

| target | what it does |
|---|---|
| `make synth` | technology set-up and synthesis |
| `make place` | floorplan, grid, placement and placed timing |
| `make bench` | the testbench under the sign-off command |
| `make model` | the two Murphi models (outside CI) |
| `make gds` | clock tree, routing, the timing ECO (swaps, sizing and delay cells with a reroute of the changed nets), fill, final database and GDS |
| `make rc-fit-update` | carries the candidate layer RC of the last fit into the block's set-up (reruns the flow) |
| `make signoff` | everything from a clean checkout to GDS, the whole sign-off run, and our own checks (scan shift, four-state run, size, SLVT share, clock insertion and skew, floorplan and pins, layer RC fit, stage margins); it fails until the verdict is SIGNOFF PASS |

`build/` holds every result and is not committed; `make` rebuilds it from the
committed files.
