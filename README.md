# shrike-mdet

shrike-mdet is the soft-output MIMO detector of the air-to-ground
base-station baseband SoC: 8 receive antennas, 4 users, 16-QAM, with a
slicing K-best search (K = 4), max-log soft bits, and an LMS channel update
with redetection for every resource block. It is built in ASAP7 for 1.41 GHz
at the SS corner, as four hardened partitions (`mdet_part`) and a top
(`shrike_mdet`). At the built size of one lane per partition it holds 36
SRAM macros (44 at two lanes). Every subcarrier's soft bits leave exactly
480 cycles after it was accepted. Release 1.0 is built and judged. The
partition is signed off (**SIGNOFF PASS**). The top is **not signed off**.
Its sign-off ended **SIGNOFF OPEN** with 28 checks passed and ir open, and
its run with the release bars ended SIGNOFF FAIL, because the sign-off's ir check
draws each partition's whole current at one point of the top's grid (5.60%
VDD, 5.38% VSS against 1.6%). That row stays in `signoff/pending` as a fault
of the check. The project's stand-in, `make ir-grid`, draws each partition's
current at its pins and gives the top 1.11% and 1.18%. The release note is
`doc/release.rst`.

![Routed top level: four partitions as abstracts, the spine and the columns with their wires, delay-buffer macros in the east column](doc/images/shrike_mdet_routed.png)

The picture is the routed top of the release build (`make pictures-doc`);
`doc/images/mdet_part_routed.png` shows the routed partition.

## Status

Every figure below comes from the release run, one `make signoff` from a
clean checkout of commit `d3bab88` with an empty build folder, which took
1 h 25 min 38 s on 15 cores (`runs/r25_release.rst`), unless the last
column names another run. The later commits change comments, documents,
pictures, run records and the Makefile's targets that copy pictures into
the documents. The final DEFs of both levels are
identical byte for byte to those of the candidate build and of CI's build
(`runs/r24_candidate.rst`). The RTL is frozen (`runs/r11_rtl_freeze.rst`),
and the changes after the freeze name their reasons in their commits.

The targets and their status are listed in the following table.

| target | limit | measured | status | run |
|---|---|---|---|---|
| core clock at SS, routed | 709 ps, setup and hold met | sign-off's slack: partition +5.59 ps / +11.75 ps (54 of 54 items), top +32.18 ps / +12.55 ps (72 of 72 items); flow's extraction: partition +0.2 / +11.8 ps, top +30.8 / +13.9 ps | met | release |
| flat timing across the hierarchy | no negative slack in any mode at SS and FF | func setup +0.21 ps, hold +11.82 ps; shift hold +5.77 ps; mbist as func | met | release, `make flat-timing` |
| router markers, unrouted nets, unconnected supplies | none | 0 at both levels | met | release, flow |
| drc | no rule class beyond a stock block's | none at either level (103 and 512 windows) | met | release |
| latency, equal for every subcarrier | at most 512 cycles | 480 in every bench run | met | release, bench |
| throughput (locked goal at one lane) | at least 0.5 subcarriers per cycle | 0.5039 | met | release, bench workload |
| die area (locked goals) | 50,659 um2 partition, 245,815 um2 block | 317.466 x 159.570 um (50,658), 701.946 x 350.190 um (245,814) | met | release |
| SLVT share | at most 28% per level and for the block | partition 20.9%, top 6.6%, block 20.1% | met | release, `make check-final` |
| partition utilization | 63% | 63.1% at the floorplan; 67.0% final with hold and clock buffers | met at the floorplan | `make check` (CI), release |
| channel between partitions | at most 12 um | 11.958 um | met | release, `make check-final` |
| static IR drop at the workload's power, per rail (estimates) | 0.8% partition, 1.6% top; 3% summed at 1.25 times | partition 0.510% / 0.491%; top 1.112% / 1.175% from the stand-in `make ir-grid` (the check reads 5.596% / 5.375%, drawing each partition's current at one point); summed at 1.25 times 2.03% / 2.08% (VDD / VSS) | met by the stand-in; the check's top row stays open as a tool fault | release, `make ir-sum` |
| equivalence of the final netlists with the RTL | proved | proved at both levels (own job, sign-off's equiv and rtl) | met | release, `make equiv` |
| gate-level simulation from random starts | every run on both netlists | 24 of 24 at each level | met | release |
| scan shift and MBIST on the final netlists | every chain, all 36 macros | 4 + 16 chains and every macro pass, a stuck cell is found at each level | met | release, `make netsim` |
| no control output unknown after reset (four states) | none | none in 500 cycles | met | release, `make xcheck` |
| coverage | 90% of lines and branches | 100% / 99.47% partition, 100% / 99.64% top | met | release |
| bench mutants | 26 of 30, 14 of 20 control | partition 27 of 30 and 19; top 27 of 30 and 16 | met | release |
| hand-off model against flat timing | every arc within 8 ps | largest difference 3.63 ps, no row beyond 8 ps; SoC reset bound 828 ps found and stated | met | release, `make handoff` |
| hold buffers in the partition | as few as the clock allows | 6,876 (15,066 before the chains followed the clock leaves) | - | `runs/r15_closure_layout.rst` |
| cells | partition ceiling 144,000 synthesized | 126,122 | met | release |
| sign-off | SIGNOFF PASS at every level from one `make signoff` | partition PASS; top OPEN on ir alone, 28 checks passed; release bars: partition PASS, top FAIL on ir alone | open | release |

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
flow. A trial from a clean clone of `5754e9b` passed in 13 minutes with
the machine to itself (`runs/r25_release.rst`).

`make signoff` builds every level from a clean checkout to GDS, runs the
whole sign-off of each level, and then the project's own checks: final-layout
targets, the top's IR drop from the project's grid stand-in and the IR drop of both levels summed per rail next to the bump map,
equivalence, netlist simulations, flat timing across the hierarchy and clock
latency. The partition's sign-off (`-j 8`) starts once its GDS and views
exist, beside the top's flow; the top's (`-j 10`) follows, beside the own
checks. The release run took 1 h 25 min 38 s on 15 cores and 48 GB: 4
minutes to the partition's GDS and views, 43 minutes of partition sign-off,
38 minutes of top sign-off, of which drc over 512 windows is the longest
part, and 71 seconds of IR sum. The machine's memory in use peaked at
28 GB during the partition's run and 33 GB during the top's
(`runs/r25_release.rst`).

Other targets: `make model` (reference model and bench vectors),
`make unit` (unit testbenches), `make synth`, `make place`, `make views`,
`make gds`, `make pictures` (`make pictures-doc` copies them into `doc/images`), `make bumps`, `make handoff` (the views for
chip integration, with the check of the block's timing model against flat
timing, `doc/integration.rst`), `make ir-maps` and `make ir-grid-maps`
(drop maps of the partition's whole run and of the top's stand-in,
copied into `doc/images` by `make ir-maps-doc`, `doc/ir_report.rst`), and each own check by name
(`check-final`, `ir-sum`, `equiv`, `netsim`, `xcheck`, `flat-timing`,
`clock-skew`) with its fault test (`check-fault`, `netsim-fault`,
`xcheck-fault`, `flat-fault`). Build outputs go to `build/`.

## Layout of the repository

The folders of the repository hold what the following table lists.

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
| `doc/` | specification, interface, design review, integration notes, IR drop report, release note |
| `runs/` | run table, records and sign-off excerpts |
| `scripts/` | floorplan, scan, routed-layout and final-layout checks, bump map, IR sum, GDS merge |
