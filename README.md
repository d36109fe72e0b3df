# shrike-mdet

shrike-mdet is the soft-output MIMO detector of the air-to-ground
base-station baseband SoC: 8 receive antennas, 4 users, 16-QAM, with a
slicing K-best search (K = 4), max-log soft bits, and an LMS channel update
with redetection for every resource block. It is built in ASAP7 for 1.41 GHz
at the SS corner, as four hardened partitions (`mdet_part`) and a top
(`shrike_mdet`). At the built size of one lane per partition it holds 36
SRAM macros (44 at two lanes). Every subcarrier's soft bits leave exactly
480 cycles after it was accepted.

![Routed top level: four partitions as abstracts, the spine and the columns with their wires, delay-buffer macros in the east column](doc/images/shrike_mdet_routed.png)

The picture is the routed top (`make pictures`, the final build judged by
the whole sign-off runs, top laid out at commit `989fce1`);
`doc/images/mdet_part_routed.png` shows the routed partition.

## Status

The design is **not signed off**. No `make signoff` from a clean checkout
has run yet; that is the release run. Both levels have had a whole sign-off
run on an earlier build. The partition passed (**SIGNOFF PASS**, 28
checks, commit `f6a8e79`, `runs/r17_measurements.rst`). The top passed 28
checks and failed ir (**SIGNOFF FAIL**, commit `8c08294`,
`runs/r21_top_signoff.rst`), because the check draws each partition's whole
current at one point. That row stays in `signoff/pending` as a fault of
the check. The project's stand-in, `make ir-grid`, draws each partition's
current at its pins, agrees with the check within 0.05 points in both cases
that the check draws itself, and gives the top 1.11% (VDD) and 1.18% (VSS)
against its 1.6% share, 2.03% and 2.08% summed with the partition at 1.25
times against 3% (`runs/r22_ir_standin.rst`).

The release candidate, a clean build of commit `ef09b37` (whose flow inputs
the later commits leave unchanged), passed the eleven checks that the
layout decides at the partition, and ten at the top with ir open as above.
On it the own checks, `make handoff` (model check and the SoC reset bound,
now 828 ps) and `make ir-sum` pass, each scan input has its buffer within
1.5 um of the pin, and a second clean build in CI gave identical final DEFs
(`runs/r23_scan_inputs.rst`, `runs/r24_candidate.rst`). The RTL is frozen
(`runs/r11_rtl_freeze.rst`); the changes after the freeze name their
reasons in their commits.

The figures below come from the two whole runs and the own checks on their
build unless the last column names another run.

| target | limit | measured | status | run |
|---|---|---|---|---|
| core clock at SS, routed | 709 ps, setup and hold met | sign-off's slack: partition +9.9 ps / +7.8 ps (54 of 54 items), top +21.7 ps / +4.1 ps (72 of 72 items); flow's extraction: partition +5.7 / +5.4 ps, top +7.5 / +8.2 ps | met | `runs/r17_measurements.rst`, `runs/r21_top_signoff.rst` |
| flat timing across the hierarchy | no negative slack in any mode at SS and FF | func setup +5.68 ps, hold +8.20 ps; shift hold +6.00 ps; mbist as func | met | `make flat-timing` |
| router markers, unrouted nets, unconnected supplies | none | 0 at both levels | met | `make check-route` |
| drc | no rule class beyond a stock block's | none at either level (103 and 512 windows) | met | whole runs |
| latency, equal for every subcarrier | at most 512 cycles | 480 in all twelve bench runs | met | bench |
| throughput (locked goal at one lane) | at least 0.5 subcarriers per cycle | 0.5039 | met | bench workload |
| die area (locked goals) | 50,659 um2 partition, 245,815 um2 block | 317.466 x 159.570 um (50,658), 701.946 x 350.190 um (245,815) | met | whole runs |
| SLVT share | at most 28% per level and for the block | partition 19.5%, top 7.3%, block 18.7% | met | `make check-final` |
| partition utilization | 63% | 63.1% at the floorplan; 67.1% final with hold and clock buffers | met at the floorplan | `make check`, whole run |
| channel between partitions | at most 12 um | 11.958 um | met | `make check-final` |
| static IR drop at the workload's power, per rail (estimates) | 0.8% partition, 1.6% top; 3% summed at 1.25 times | partition 0.51% / 0.49%; top 1.11% / 1.18% from the project's stand-in `make ir-grid` with each partition's current at its pins (the check reads 5.60% / 5.38%, drawing each partition's current at one point); summed at 1.25 times 2.03% / 2.08% (VDD / VSS), candidate build of `ef09b37` | met by the stand-in; the check's top row stays open as a tool fault | `runs/r22_ir_standin.rst`, `runs/r24_candidate.rst` |
| equivalence of the final netlists with the RTL | proved | proved at both levels (own job, sign-off's equiv and rtl) | met | `make equiv`, whole runs |
| gate-level simulation from random starts | every run on both netlists | 24 of 24 at each level | met | whole runs |
| scan shift and MBIST on the final netlists | every chain, all 36 macros | 4 + 16 chains and 36 macros pass | met | `make netsim` |
| no control output unknown after reset (four states) | none | none | met | `make xcheck` |
| coverage | 90% of lines and branches | 100% / 99.47% partition, 100% / 99.64% top | met | whole runs |
| bench mutants | 26 of 30, 14 of 20 control | partition 26 of 30 and 19 (whole run on the bench of `f6a8e79`; 27 with the bench of `ecc869c`, `runs/r18_mutants.rst`); top 27 of 30 and 16 | met | whole runs |
| hand-off model against flat timing | every arc within 8 ps | largest difference 3.63 ps, no row beyond 8 ps; SoC reset bound 828 ps found and stated (candidate build of `ef09b37`) | met | `runs/r23_scan_inputs.rst`, `runs/r24_candidate.rst` |
| hold buffers in the partition | as few as the clock allows | 6,876 (15,066 before the chains followed the clock leaves) | - | `runs/r15_closure_layout.rst` |
| cells | partition ceiling 144,000 synthesized | 126,446 | met | whole run |
| sign-off | SIGNOFF PASS at every level from one `make signoff` | partition PASS (`f6a8e79`); top FAIL on ir alone (`8c08294`), 28 checks passed; same build; no `make signoff` from a clean checkout yet | open | `runs/r17_measurements.rst`, `runs/r21_top_signoff.rst` |

## Building and testing

The project needs the installed tools named in `tools/README.rst`, the
sign-off command `signoff`, the OpenROAD flow scripts' ASAP7 platform
(`$FLOW_HOME`), Verilator, Python 3 with numpy (for the IR stand-in of `make signoff`), GNU make and GNU time.

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant
checks on both levels, the flow at full size through detailed routing and GDS at both
levels, the early sign-off run on each placed DEF, the floorplan and scan
check (also on a deliberately broken floorplan, which must fail), the
routed-layout gate (unconstrained endpoints, unmatched constraints, illegal
macros, unconnected supplies, unrouted nets, router markers and negative
slack not listed in `signoff/pending`), the final-layout targets, the
equivalence proof of both final netlists, scan shift and MBIST on the final
netlists, and the four-state reset run. The front checks run beside the
flow. A trial from a clean clone of `3fd1164` passed in 29 minutes, and one of `2ab0ee9` in 35 minutes beside sign-off runs (`runs/r24_candidate.rst`).

`make signoff` builds every level from a clean checkout to GDS, runs the
whole sign-off of each level, and then the project's own checks: final-layout
targets, the top's IR drop from the project's grid stand-in and the IR drop of both levels summed per rail next to the bump map,
equivalence, netlist simulations, flat timing across the hierarchy and clock
latency. The partition's sign-off (`-j 8`) starts once its GDS and views
exist, beside the top's flow; the top's (`-j 10`) follows, beside the own
checks. Expected wall time is about 3.5 hours on 15 cores and 48 GB:
about 20 minutes to the partition's GDS, 80 to 90 minutes of partition
sign-off, whose tail is three single-threaded timing audits of about 45
minutes, and about 90 minutes of top sign-off, of which drc over 512
windows is the longest part (`runs/r17_measurements.rst`,
`runs/r21_top_signoff.rst`). A whole run of the partition peaked at 41 GB
at `-j 12` and one of the top at 32 GB at `-j 10`, so the partition runs
with fewer cores.

Other targets: `make model` (reference model and bench vectors),
`make unit` (unit testbenches), `make synth`, `make place`, `make views`,
`make gds`, `make pictures`, `make bumps`, `make handoff` (the views for
chip integration, with the check of the block's timing model against flat
timing, `doc/integration.rst`), `make ir-maps` (drop maps of the whole
runs, `doc/ir_report.rst`), and each own check by name
(`check-final`, `ir-sum`, `equiv`, `netsim`, `xcheck`, `flat-timing`,
`clock-skew`) with its fault test (`check-fault`, `netsim-fault`,
`xcheck-fault`, `flat-fault`). Build outputs go to `build/`.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog: `lane/`, `part/`, `top/`, `lib/` (wrappers of SRAMs, clock gate, clock mux, synchronizers) and the generated table package |
| `tb/` | top-level self-checking testbench; `netlist/` benches of scan shift, MBIST and the four-state reset run |
| `model/` | bit-exact arithmetic, cycle-exact block model, vector and table generators |
| `tests/` | bench vectors (`cases/`), unit benches (`unit/`), simulation models of the kit cells (`models/`) |
| `constraints/` | SDC for each level and mode (func, shift, mbist) |
| `flow/` | one layout script per stage, settings per level, the timing checks across the hierarchy |
| `tools/` | command lines of the synthesis, layout, simulation and equivalence tools, synthesis script, equivalence jobs |
| `signoff/` | sign-off configurations, locked limits, bump map, open items |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | run table, records and sign-off excerpts |
| `scripts/` | floorplan, scan, routed-layout and final-layout checks, bump map, IR sum, GDS merge |
