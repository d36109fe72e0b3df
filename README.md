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

The picture is the routed top (`make pictures`, layout of commit
`61e8a39`); `doc/images/mdet_part_routed.png` shows the routed partition.

## Status

The design is **not signed off**. Both levels reach GDS in CI, routed with
no router marker, with setup and hold met in the flow's own extraction, the
final netlists proved equal to the RTL, and scan shift and MBIST passing on
the final netlists. The whole sign-off runs of both levels did not end
within the session, and had failed on the items listed in
`signoff/pending` by then (IR drop, register matching of the
rotation, the partitions' scan inputs at the top, one reset crossing, a
port buffer, a lane assertion in gate-level runs from random starts), some
of which are mended but not yet judged, and the
throughput goal is missed at one lane per partition. The RTL is frozen
(`runs/r11_rtl_freeze.rst`).

The figures below come from the layouts of commit `61e8a39` (the flow
run `make gds` from an empty build folder, `runs/r10_top_route.rst`) and the
sign-off runs in `runs/r12_signoff.rst`, unless the last column names
another run.

| target | limit | measured | status | run |
|---|---|---|---|---|
| core clock at SS, routed | 709 ps, setup and hold met | partition +0.3 ps / +6.2 ps, top +10.2 ps / +6.5 ps (flow's extraction, functional SDC); sign-off's slack check passes every mode at both levels (layout of `a2356f3` for the top) | met | `runs/r10_top_route.rst`, `runs/r12_signoff.rst` |
| flat timing across the hierarchy | no negative slack in any mode at SS and FF | func setup -3.31 ps (one output port), hold +0.99 ps; shift hold -8.36 ps on 24 input ports; every path inside or between the levels met | open | `make flat-timing`, `runs/r08_flat_timing.rst` |
| router markers, unrouted nets, unconnected supplies | none | 0 at both levels | met | `make check-route` |
| latency, equal for every subcarrier | at most 512 cycles | 480 in all twelve bench runs | met | bench |
| throughput | 1 subcarrier per cycle (two lanes) | 0.503 at one lane per partition | open | bench workload, `runs/r01_trial_synthesis.rst` |
| SLVT share | at most 28% per level and for the block | partition 19.9%, top 4.6%, block 18.9% (final) | met | `make check-final` |
| partition utilization | 63% | 63.0% at the floorplan; 68.1% final with hold and clock buffers | met at the floorplan | `scripts/check_floorplan.py`, `make check-final` |
| channel between partitions | at most 12 um | 11.958 um | met | `make check-final` |
| static IR drop, 1.25 x peak, per rail (estimates) | 1.0% partition, 2.0% top, 3% summed | partition 1.18% / 1.39%, top 2.65% / 3.68% (grid of `a2356f3`), sums 3.82% / 5.07% (VDD / VSS) | open; the top's grid is mended in `61e8a39` and not yet judged | `runs/r12_signoff.rst` |
| equivalence of the final netlists with the RTL | proved | proved at both levels | met | `make equiv`, `runs/r06_equivalence.rst` |
| scan shift and MBIST on the final netlists | every chain, all 36 macros | 4 + 16 chains and 36 macros pass | met | `make netsim`, `runs/r07_netlist_simulation.rst` |
| no control output unknown after reset (four states) | none | none in 500 cycles | met | `make xcheck` |
| coverage | 90% of lines and branches | 100% / 99.5% partition, 100% / 99.6% top | met | `runs/r05_coverage.rst` |
| bench mutants | 26 of 30, 14 of 20 control | 25 and 14 (top), 25 and 19 (partition) | open | `runs/r04_mutants.rst` |
| cells | partition ceiling 144,000 synthesized | 126,130 at one lane | met at one lane | `runs/r01_trial_synthesis.rst` |
| sign-off | SIGNOFF PASS at every level | whole runs of both levels: 19 checks pass at the partition and 20 at the top; ir and rtl fail at both, crossings, equiv, electrical and gatesim at the top; drc, mutants and a few more had not ended | open | `runs/r12_signoff.rst` |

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
netlists, and the four-state reset run. It takes about 80 minutes on 8
cores.

`make signoff` builds every level from a clean checkout to GDS, runs the
whole sign-off of each level, and then the project's own checks: final-layout
targets, the IR drop of both levels summed per rail next to the bump map,
equivalence, netlist simulations, flat timing across the hierarchy and clock
latency. Other targets: `make model` (reference model and bench vectors),
`make unit` (unit testbenches), `make synth`, `make place`, `make views`,
`make gds`, `make pictures`, `make bumps`, and each own check by name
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
