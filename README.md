# shrike-mdet

shrike-mdet is the soft-output MIMO detector of the air-to-ground
base-station baseband SoC: 8 receive antennas, 4 users, 16-QAM, with a
slicing K-best search (K = 4), max-log soft bits, and an LMS channel update
with redetection for every resource block. It is built in ASAP7 for 1.41 GHz
at the SS corner, as four hardened partitions (`mdet_part`) and a top
(`shrike_mdet`). At the built size of one lane per partition it holds 36
SRAM macros (44 at two lanes). Every subcarrier's soft bits leave
exactly 480 cycles after it was accepted.

![Placed top level: four partitions in two rows around the spine, delay-buffer macros in the east column](doc/images/shrike_mdet_placed.png)

The picture is the top after placement (`make pictures`, run of commit
`baa9fe4`), with the partitions as their abstracts.

## Status

The design is **not signed off**. The RTL is complete at full size and
passes the self-checking bench against the reference model. Both levels are
placed on the designed floorplan and meet the placement timing target, and
that is what CI builds. Outside CI, `make route-part` takes the partition
through the clock tree and routing to a clean GDS, while the top's routing
still fails (`runs/r03_route.rst`). No whole sign-off run has been made.
Every open item is listed in `signoff/pending`.

The figures below come from the CI run of commit `54086fb` (`make ci` on a
clean clone, 37 minutes) unless the last column names another run in
`runs/`.

| target | limit | measured | status | run |
|---|---|---|---|---|
| core clock at SS, after placement | 709 ps, WNS no worse than -35 ps | partition -0.22 ps, top +43.2 ps | met at placement | `runs/r02_partition_timing.rst` |
| latency, equal for every subcarrier | at most 512 cycles | 480 in all twelve bench runs | met | bench |
| throughput | 1 subcarrier per cycle (two lanes) | 0.503 at one lane per partition | open | bench workload, `runs/r01_trial_synthesis.rst` |
| SLVT share | at most 28% | 16.5% partition, 12.0% top (placed) | met so far | `scripts/check_floorplan.py` |
| partition utilization | 63% | 63.0% at the floorplan, 64.5% placed | met | `scripts/check_floorplan.py` |
| channel between partitions | at most 12 um | 12 um | met | `scripts/check_floorplan.py` |
| port budgets, uncertainties, derates | as specified | in the SDC, held by the early sign-off run | met | `make early` |
| bench mutants | 26 of 30, 14 of 20 control | 22 of 30 and 14 of 20 (top), 22 and 19 (partition) | open | `runs/r04_mutants.rst` |
| partition after routing | setup and hold met, no router markers | setup +11.9 ps (SS), hold +7.6 ps (FF) in a partial sign-off run, 0 markers | met for the partition | `runs/r03_route.rst` |
| top after routing | the same | -209.6 ps at global route, 4 router markers | open | `runs/r03_route.rst` |
| static IR drop | 3% per rail at 1.25 x peak | not measured | open | |
| cells | partition estimate 72,000 | 126,130 at one lane | open | `runs/r01_trial_synthesis.rst` |
| sign-off | SIGNOFF PASS at every level | not run whole | open | |

## Building and testing

The project needs the installed tools named in `tools/README.rst`, the
sign-off command `signoff`, the OpenROAD flow scripts' ASAP7 platform
(`$FLOW_HOME`), Verilator, Python 3 and GNU make.

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the sign-off command's lock, design, bench and mutant checks on both
levels (the mutant bar is an open item, so those checks end OPEN), the flow at full size through placement at both levels, the early
sign-off run on each placed DEF, and the floorplan and scan check (also on a
deliberately broken floorplan, which must fail).

Other targets: `make model` (reference model and bench vectors), `make unit`
(unit testbenches), `make synth`, `make place`, `make views`,
`make pictures`, `make route-part` and `make route` (clock tree, routing,
GDS; not yet in CI). Build outputs go to `build/`.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog: `lane/`, `part/`, `top/`, `lib/` (wrappers of SRAMs, clock gate, clock mux, synchronizers) and the generated table package |
| `tb/` | top-level self-checking testbench |
| `model/` | bit-exact arithmetic, cycle-exact block model, vector and table generators |
| `tests/` | bench vectors (`cases/`), unit benches (`unit/`), simulation models of the kit cells (`models/`) |
| `constraints/` | SDC for each level and mode (func, shift, mbist) |
| `flow/` | one layout script per stage, and settings per level |
| `tools/` | command lines of the synthesis, layout, simulation and equivalence tools, synthesis script |
| `signoff/` | sign-off configurations, locked limits, open items |
| `doc/` | specification, interface, design review |
| `runs/` | run table and records |
| `scripts/` | floorplan and scan check, bump map |
