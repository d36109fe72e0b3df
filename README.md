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

The picture is the routed top (`make pictures`, the final build of commit
`dde9661`); `doc/images/mdet_part_routed.png` shows the routed partition.

## Status

The design is **not signed off**. Both levels reach GDS with no router
marker, setup and hold met in the flow's extraction and in flat timing
across the hierarchy, the final netlists proved equal to the RTL, and scan
shift and MBIST passing on the final netlists. No whole sign-off run ended
within the session: the partition's was killed by the kernel for want of
memory after 17 verdicts, and the top's drc alone needs about 70
core-hours. Every other check was run with `--only`; all pass at the top
but its IR drop (1.79% / 1.85% against its 1.6% share; the per-rail sum
over both levels, 2.89% / 2.95%, meets the 3% limit) and, on the layout's
own bench of the time, gate-level simulation, which passes 24 of 24 after
the bench fix of `0364a40` (`runs/r16_signoff.rst`). What stays open is
listed in `signoff/pending`: the top's IR drop after three grids, its
mutant bar (25 of 30 against 26, the survivors argued equivalent in
`runs/r14_mutants.rst`), drc at both levels, the partition's gate-level run
on the mended bench, the whole runs' records, and the hand-off model
check's reset and long-wire rows. The RTL is frozen
(`runs/r11_rtl_freeze.rst`); the changes after the freeze name their
reasons in their commits.

The figures below come from the final build of commit `dde9661` (the flow
run from an empty build folder, `runs/r15_closure_layout.rst`) unless the
last column names another run.

| target | limit | measured | status | run |
|---|---|---|---|---|
| core clock at SS, routed | 709 ps, setup and hold met | partition +5.7 ps / +5.4 ps, top +8.0 ps / +8.5 ps (flow's extraction, functional SDC); sign-off's slack check passes 54 of 54 items at the partition | met | `runs/r15_closure_layout.rst`, `runs/r16_signoff.rst` |
| flat timing across the hierarchy | no negative slack in any mode at SS and FF | func setup +5.67 ps, hold +8.47 ps; shift hold +6.06 ps; mbist as func | met | `make flat-timing`, `runs/r15_closure_layout.rst` |
| router markers, unrouted nets, unconnected supplies | none | 0 at both levels | met | `make check-route` |
| latency, equal for every subcarrier | at most 512 cycles | 480 in all twelve bench runs | met | bench |
| throughput (locked goal at one lane) | at least 0.5 subcarriers per cycle | 0.5039 | met | bench workload, `runs/r13_bench_length.rst` |
| die area (locked goals) | 50,659 um2 partition, 245,815 um2 block | 317.466 x 159.570 um (50,659), 701.946 x 350.190 um (245,815) | met | `runs/r15_closure_layout.rst` |
| SLVT share | at most 28% per level and for the block | partition 19.5%, top 7.3%, block 18.7% | met | `make check-final` |
| partition utilization | 63% | 63.1% at the floorplan; 66.8% final with hold and clock buffers | met at the floorplan | `make check`, `make check-final` |
| channel between partitions | at most 12 um | 11.958 um | met | `make check-final` |
| static IR drop at the workload's power, per rail (estimates) | 0.8% partition, 1.6% top; 3% summed at 1.25 times | partition 0.52% / 0.51%; top 1.79% / 1.85%; summed at 1.25 times 2.89% / 2.95% (VDD / VSS) | partition and sum met, top open | `runs/r15_closure_layout.rst`, `runs/r16_signoff.rst`, `doc/ir_report.rst` |
| equivalence of the final netlists with the RTL | proved | proved at both levels (own job, sign-off's equiv and rtl) | met | `make equiv`, `runs/r16_signoff.rst` |
| gate-level simulation from random starts | every run on both netlists | top 24 of 24 (`0364a40`); partition not run on that bench | top met | `runs/r16_signoff.rst` |
| scan shift and MBIST on the final netlists | every chain, all 36 macros | 4 + 16 chains and 36 macros pass | met | `make netsim` |
| no control output unknown after reset (four states) | none | none | met | `make xcheck` |
| coverage | 90% of lines and branches | 100% / 99.47% partition, 100% / 99.64% top | met | `runs/r14_mutants.rst` |
| bench mutants | 26 of 30, 14 of 20 control | partition 26 and 19; top 25 and 16 | partition met, top open | `runs/r14_mutants.rst` |
| hold buffers in the partition | as few as the clock allows | 6,876 (15,066 before the chains followed the clock leaves) | - | `runs/r15_closure_layout.rst` |
| cells | partition ceiling 144,000 synthesized | 126,454 | met | synthesis |
| sign-off | SIGNOFF PASS at every level | partition: 17 checks of the whole run pass (rtl only on its stale pending row) before it was killed; top: 24 checks pass with `--only`, gatesim passes after `0364a40`, ir open; drc, levels and record not run | open | `runs/r16_signoff.rst` |

## Building and testing

The project needs the installed tools named in `tools/README.rst`, the
sign-off command `signoff`, the OpenROAD flow scripts' ASAP7 platform
(`$FLOW_HOME`), Verilator, Python 3, GNU make and GNU time.

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant
checks on both levels (the mutant bar is an open item, so that check ends
OPEN), the flow at full size through detailed routing and GDS at both
levels, the early sign-off run on each placed DEF, the floorplan and scan
check (also on a deliberately broken floorplan, which must fail), the
routed-layout gate (unconstrained endpoints, unmatched constraints, illegal
macros, unconnected supplies, unrouted nets, router markers and negative
slack not listed in `signoff/pending`), the final-layout targets, the
equivalence proof of both final netlists, scan shift and MBIST on the final
netlists, and the four-state reset run. The front checks run beside the
flow. A trial from a clean clone took 40 minutes on 8 cores.

`make signoff` builds every level from a clean checkout to GDS, runs the
whole sign-off of each level, and then the project's own checks: final-layout
targets, the IR drop of both levels summed per rail next to the bump map,
equivalence, netlist simulations, flat timing across the hierarchy and clock
latency. Other targets: `make model` (reference model and bench vectors),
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
