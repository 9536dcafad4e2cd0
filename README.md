# Dronero-ORE

Dronero-ORE is the exchange gateway's order-response encoder with session
sequencing. It takes acknowledgments, fills, rejects and cancel confirmations
for 2,048 sessions on a 256-bit event bus, gives each response its session's
next outbound sequence number, formats it as a length-prefixed binary message
of 40 to 128 bytes, and packs the messages into 512-bit TCP segment payload
beats with a ones'-complement sum for the offload block. It is one flat ASAP7
block, `dronero_ore`, at 850 MHz, with eight 256x64 record SRAMs, one 2048x39
profile SRAM and an AXI4-Lite control port.

Release 1.0 is signed off: the sign-off command ended **SIGNOFF PASS** on
the release database, built by one `make signoff` from a clean clone. Two of
the project's own checks still miss their targets (slew inside the clock tree,
the layer RC fit); they are listed below and in `signoff/pending`.

![Dronero-ORE, release 1.0](doc/img/layout_routed.png)

The routed block of release 1.0, drawn from its GDS by `scripts/gds_png.py`
with M4 red, M5 green, M6 blue and M7 yellow. The die is 143.424 by 228.96 um:
the ingress strip on the west edge, the two bank columns either side of the
sequencer channel, the tall profile SRAM, and the packer on the east edge.
The drop maps of both rails from the same run are `doc/img/drop_vdd.png` and
`doc/img/drop_vss.png`.

## Release 1.0

* Commit 3ffa559 (tag `v1.0`). `make signoff THREADS=8 SIGNOFF_ARGS=--record`
  ran once in a clean clone of it with an empty build folder on 2026-12-26,
  00:13 to 01:52 UTC (runs/signoff-05.rst).
* Verdict: `SIGNOFF PASS dronero_ore: 28 passed; not applicable: frozen,
  antenna, rebuilt, levels, faults, record`. `runs/signoff.csv` holds the
  figures that run recorded. `make signoff` itself ended with 8 of its 10
  steps passed: our clock report and the RC fit fail, as below.
* `make views` in the same clone built every hand-off view from the release
  database, and each passed its check (timing models within 0.6 ps of flat
  timing on the listed arcs, against 2 ps).
* Still open, in `signoff/pending`:
  * slew inside the clock tree: 188.3 ps at SS on the builder's upper levels
    against our 60 ps limit at every pin. Three attempts failed (runs/cts-03.rst):
    net splitting, builder settings, and repeaters, which cost the insertion
    and skew targets. Sign-off's own bar on the sink pins passes (51.3 ps at TT).
  * layer RC fit: 57.1% of nets over 20 um within 10% against 90%, because
    coupling to each net's own neighbours spreads the capacitance per um from
    0.126 to 0.217 fF/um (runs/rcfit-02.rst). Its second target passes.
  * the delay-cell ECO with a reroute (`make eco-reroute`) left 4 router
    violations on signoff-02's database (runs/eco-01.rst) and again on the
    release database (41 nets rerouted, 4 violations through its 4th
    iteration, then stopped), so it is not in the default chain.

Known limits that no check fails: the flow repairs to 15 ps at global route
and leaves the tail to the ECO, rather than repairing to each stage's derived
margin; the timing models hold only the latest clock-to-output arrival (flat
timing's earliest is 8 to 32 ps sooner); the GDS view is copied, not compared;
there is no shift-mode Liberty; and the kit's full deck flags M8.S.8,
V5.M6.AUX.2 and V7.M8.AUX.2 in the grid, which sign-off does not judge
(DR-8h). The producer must set the long-message hint (doc/integration.rst).

An earlier candidate, signoff-04 (branch `candidate-04`, commit ace0cc3), also
ended SIGNOFF PASS but missed the skew target at SS (86.6 ps).

## Targets and measured results

All figures are from the release run (runs/signoff-05.rst, commit 3ffa559)
unless another run is named. SRAM figures rest on the typical-only macro
models.

| target | limit | measured | run, commit |
|---|---|---|---|
| core clock | 1.176 ns at SS 0.63 V 100 C, 5% OCV | setup WNS +5.4 (SS), +161.5 (TT), +218.0 (FF) ps; hold +10.3, +10.3, +5.6 ps; shift mode met | signoff-05, 3ffa559 |
| control clock | 2.352 ns | met in the same run | signoff-05, 3ffa559 |
| setup and hold uncertainty | 35 ps, 10 ps | in the SDC; sign-off's sdc check passes | signoff-05, 3ffa559 |
| port budgets | 590 ps events, 470 ps egress, 1,290 ps AXI4-Lite | in the SDC through `at_mean_arrival`; port skew 29.3 ps against 58.8 | signoff-05, 3ffa559 |
| insertion delay | 350 ps core, 420 ps control, at SS, within 25 ps | 368.8 ps and 412.7 ps (our clock report, extracted wires) | signoff-05, 3ffa559 |
| skew | 80 ps at every corner | core 71.1 (SS), 68.2 (TT), 66.2 (FF); control 7.5, 7.9, 8.7 | signoff-05, 3ffa559 |
| clock-pin slew | sign-off: 60 ps at TT on sinks; ours: 60 ps at every clock pin | sign-off 51.3 ps, no pin over; ours 188.3 ps at SS on the tree's upper levels (over) | signoff-05, 3ffa559 |
| starting utilization | 53% | 52.3% on the frozen outline; 63.4% after routing (sign-off) | signoff-05, 3ffa559 |
| outline | fixed at RTL freeze: 32,500 to 33,000 um2, aspect 1.55 to 1.65 | 143.424 x 228.96 um, 32,838 um2, aspect 1.596 | signoff-05, 3ffa559 |
| static IR drop | 3% per rail | VDD 1.51% (10.6 mV at bank 6), VSS 1.42% (9.92 mV at bank 7) | signoff-05, 3ffa559 |
| DRC, LVS, routing | no violation | 0 DRC, LVS and routing pass, 0 router violations | signoff-05, 3ffa559 |
| event to first beat | at most 12 cycles without backpressure | 8 | signoff-05, 3ffa559 |
| event rate | 1,000 per 1,000 cycles with two lanes | 1,000 | signoff-05, 3ffa559 |
| egress beat rate | 1,000 per 1,000 cycles | 1,000 | signoff-05, 3ffa559 |
| size | about 54,000 placed instances at placement (corrected from 50,000; doc/plan.rst) | 54,694 at placement (+1.3%); 66,741 in the final database: 7,927 hold cells, 2,571 tree buffers, 1,093 gate clones, 1,037 tree and route repair, 968 port buffers | signoff-05, 3ffa559 |
| SLVT share | at most 25% of instances | 1.2% (785 of 66,732) | signoff-05, 3ffa559 |
| layer RC fit | 90% of nets over 20 um within 10%; global-route WNS within 25 ps of sign-off | 57.1% of 8,049 nets (over); +8.1 ps against +5.4 ps (met; -39.9 ps on the routed wires before the ECO) | signoff-05, 3ffa559 |
| stage margins | no endpoint that met its margin fails at sign-off | 190 ps (placement), 120 ps (tree), 45 ps (global route); 23,497, 24,201 and 25,899 endpoints meet them, none fails | signoff-05, 3ffa559 |
| sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks | signoff-05, 3ffa559 |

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
| doc/integration.rst | for the chip: clocks, resets, producer and software obligations, budgets, the bump plan, scan, the hand-off views, and how a new block uses the flow library |
| doc/rc_and_margins.rst | the layer RC fit and the stage-margin table, how they are measured |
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

It runs the sign-off command's lock, design and bench checks, the model tests
and the four-state run beside the flow through global placement with its own
checks, `signoff run --early` on the placed database, and the floorplan and
scan check. On a fresh clone of commit 6556cd4, `.ci/run` with HOME set to a
folder that did not exist ended with both step groups passed (7 steps) in 755
s, while an ECO route shared the machine; on ea003b7 it took 714 s. Other targets:

| target | what it does |
|---|---|
| `make synth` | technology set-up and synthesis |
| `make place` | floorplan, grid, placement and placed timing |
| `make check-grid` | the grid's own check: no VDD shape on a VSS shape, a stack on every piece of rail, stack counts and the M3 to M7 track share |
| `make bench` | the testbench under the sign-off command |
| `make model` | the two Murphi models and the funnel's formal proofs (outside CI) |
| `make gds` | clock tree, routing, the timing ECO by threshold-voltage swaps, fill, final database and GDS |
| `make eco-reroute` | the delay-cell ECO with a reroute of the changed nets, on the routed database (not in the default chain) |
| `make views` | the hand-off views from the final database, each read back and checked |
| `make rc-fit-update` | carries the candidate layer RC of the last fit into the block's set-up (reruns the flow) |
| `make signoff` | everything from a clean checkout to GDS, the whole sign-off run, and our own checks (scan shift, four-state run, size, SLVT share, clock insertion and skew, floorplan and pins, layer RC fit, stage margins); it fails unless the verdict is SIGNOFF PASS and every own check passes; `SIGNOFF_ARGS=--record` renews `runs/signoff.csv` |

`build/` holds every result and is not committed; `make` rebuilds it from the
committed files.
