# shrike-mdet

shrike-mdet is the soft-output MIMO detector of the air-to-ground
base-station baseband SoC: 8 receive antennas, 4 users, 16-QAM, with a
slicing K-best search (K = 4), max-log soft bits, and an LMS channel update
with redetection for every resource block. It is built in ASAP7 for 1.41 GHz
at the SS corner, as four hardened partitions (`mdet_part`) and a top
(`shrike_mdet`). At the built size of one lane per partition it holds 36
SRAM macros (44 at two lanes). Every subcarrier's soft bits leave exactly
480 cycles after it was accepted.

Release 1.2 is built and judged. It puts spare gates and flip-flops into
the base layers of both levels (59 modules of 16 cells in the partition,
77 and a ring group at the top, every site within 30 um of a module), so
that a later functional change needs metal alone, and it holds every
target of release 1.1. The partition keeps a setup reserve of +4.4 ps in
the flow's extraction and +4.44 ps in flat timing for such a change. The
partition is signed off (**SIGNOFF PASS**). The top is **not signed off**.
Its sign-off ended **SIGNOFF OPEN** with 28 checks passed and ir open, and
its run with the release bars ended SIGNOFF FAIL, because the sign-off's ir
check draws each partition's whole current at one point of the top's grid
(4.65% VDD, 4.46% VSS against 1.6%). That row stays in `signoff/pending` as
a fault of the check. The project's stand-in, `make ir-grid`, draws each
partition's current at its pins and gives the top 1.21% and 1.57%; on this
build it agreed with the check in one of its two agreement cases and read
up to 0.23 points more drop than the check in the other. The release note
is `doc/release.rst`.

Release 1.3 is in development and not made. It lets the SoC's error
handler clear each sticky error by a ring write (bit 9 enables
write-one-to-clear of bits 19 to 16), made by metal alone on release 1.2's
routed top from spare cells: 40 spare cells, 79 nets routed again on M1 to
M5, and no cell added, removed, moved or resized (run record r30). Main
builds this change on release 1.2's databases, and `make signoff` signs
off the partition and the changed top.

![Routed top level: four partitions as abstracts, the spine and the columns with their wires, delay-buffer macros in the east column](doc/images/shrike_mdet_routed.png)

The picture is the routed top of the release 1.2 build (`make pictures-doc`);
`doc/images/mdet_part_routed.png` shows the routed partition.

## Releases

| release | commit that rebuilds it | record | change |
|---|---|---|---|
| 1.2 | `b4bbb8e` | `runs/r29_release_1_2.rst` | spare gates and flops in the base layers of both levels; partition setup reserve +4.4 ps; block power 571.20 mW |
| 1.1 | `71cf398` | `runs/r27_release_1_1.rst` | macro clocks gated on each macro's chip enable; block power 562.45 mW |
| 1.0 | `d3bab88` | `runs/r25_release.rst` | first release; block power 684.54 mW |

Main builds release 1.2's databases unchanged (the flow's inputs of
`b4bbb8e` are kept, and the base layers' final DEFs are those of r29) and
then release 1.3's change on its routed top (`flow/eco.mk`). The hand-off
of release 1.2 was made on its build from `69edb89`
(`runs/r29_release_1_2.rst`, section 6). `make ... TOP_RESULTS=build/shrike_mdet
TOP_RUN=shrike_mdet` points the own checks, the hand-off and sign-off at
release 1.2's top again.

## Release 1.3 in development

The change's figures from its development on release 1.2's build
(`runs/r30_change_development.rst`, commit `3789d99` unless named) are
listed in the following table. The release run has not been made, so
these are not release figures.

| item | figure |
|---|---|
| change | ring bit 9 `error_clear`, bits [19:16] write-one-to-clear; interface section 4.1, specification sections 13.1 and 15.7 |
| patches | `eco/rtl.patch`, `eco/tb.patch`, `eco/model.patch`, applied to a copy in the build folder; `rtl/`, `tb/`, `tests/` unchanged |
| spares used | 40 of 1,235 (8 flops, 4 hold buffers, 28 gates) in 15 of 77 modules |
| frozen (sign-off) | 16 of 16 items: base layers, ports, pins, pin order, outline, clock tree; 0 cells added, removed, moved, resized; 79 nets rerouted |
| layers changed | M1 to M5 and V1 to V4; M6 to M9 and the grid unchanged; no other net has new wire |
| timing (sign-off) | slack 72 of 72: setup +25.6 ps (func SS), hold +5.3 ps (shift FF); new paths from +26.2 ps setup and +50.0 ps hold; flat timing func +4.44 / +9.80 ps, shift hold +6.26 ps |
| bench | 12 runs pass on the patched RTL and fail on release 1.2's; coverage 100% / 99.645%; mutants 28 of 30 and 16 of 20; gatesim 24 of 24 |
| equivalence | own job EQUIVALENT against the patched RTL (fails with one spare gate swapped); sign-off equiv and rtl 6 of 6 (`e4a28a0`) |
| scan, MBIST, four-state run | every chain and macro pass on the changed netlist; 0 unknown control outputs |
| IR stand-in | rails now modelled as the check models them: on release 1.2's build both agreement cases agree (within 0.041 points), and the top reads 1.120% / 1.340% (1.210% / 1.569% with the former model); the rise from 1.1 came from a clock buffer at a row end in the east column |
| reset bound | `rst_n`'s flat slack fell (1,079 to 796 ps) because placement moved the west port's reset synchronizer; the stated SoC bound of 803 ps follows the clock latency at the synchronizers and had 0.81 ps left on release 1.2 |
| spares left | reach of the complete modules left 94.446 um at the ring (28.944 um before), listed as what the change consumed |
| whole sign-off (`e4a28a0`, with `--out`) | 28 passed; slack (mended since), levels and record failed, as a run outside `make signoff` must |
| open | the release run (`make signoff`, `--release`, `make handoff`, IR sum, block power); the top's ir check stays a tool row (`shrike_mdet_eco:ir`) |

## Status

Every figure below comes from the release 1.2 run, one `make signoff` from
a clean checkout of commit `b4bbb8e` with an empty build folder, which took
1 h 14 min 49 s on 15 cores (`runs/r29_release_1_2.rst`), unless the last
column names another run. The RTL was frozen at run record r11, and the
changes after the freeze name their reasons in their commits; release 1.2
changes no RTL, testbench or constraint.

The targets and their status are listed in the following table, all of
release 1.2.

| target | limit | measured | status | run |
|---|---|---|---|---|
| workload power, sign-off's power check at TT (estimates) | block at most 581.9 mW and partition at most 135.2 mW | block 571.20 mW (562.45 mW in 1.1), partition 132.12 mW (130.31 mW); the spare cells draw 1.79 mW of the block's | met | release, `make power-units` |
| core clock at SS, routed | 709 ps, setup and hold met | sign-off's slack: partition +4.86 ps / +11.81 ps (54 of 54 items), top +22.32 ps / +4.91 ps (72 of 72 items); flow's extraction: partition +4.4 / +12.0 ps, top +8.0 / +8.5 ps | met | release |
| partition setup reserve for a metal-only change | at least +3 ps in the flow's extraction and in flat timing at SS | +4.4 ps and +4.44 ps (sign-off +4.86 ps) | met | release |
| flat timing across the hierarchy | no negative slack in any mode at SS and FF | func setup +4.44 ps, hold +9.80 ps; shift hold +6.06 ps; mbist as func | met | release, `make flat-timing` |
| spare cells | every standard-cell site within 30 um of a complete module, at both levels | partition 59 modules, 944 cells, 118 flops, reach 28.998 um; top 77 modules and a ring group, 1,235 cells, 156 flops, reach 28.944 um | met | release, `make check-final` |
| router markers, unrouted nets, unconnected supplies | none | 0 at both levels | met | release, flow |
| drc | no rule class beyond a stock block's | none at either level (103 and 512 windows) | met | release |
| latency, equal for every subcarrier | at most 512 cycles | 480 in every bench run | met | release, bench |
| throughput (locked goal at one lane) | at least 0.5 subcarriers per cycle | 0.5039 | met | release, bench workload |
| die area (locked goals) | 50,659 um2 partition, 245,815 um2 block | 317.466 x 159.570 um (50,658), 701.946 x 350.190 um (245,814) | met | release |
| SLVT share | at most 28% per level and for the block | partition 19.8%, top 4.3%, block 18.9% | met | release, `make check-final` |
| partition utilization | 63% | 63.2% at the floorplan (63.4% with the spares, which are placed after it) | met at the floorplan | release, `make check` |
| channel between partitions | at most 12 um | 11.958 um | met | release, `make check-final` |
| static IR drop at the workload's power, per rail (estimates) | 0.8% partition, 1.6% top; 3% summed at 1.25 times | partition 0.558% / 0.568%; top 1.210% / 1.569% from the stand-in `make ir-grid` (the check reads 4.647% / 4.465%, drawing each partition's current at one point); summed at 1.25 times 2.21% / 2.67% (VDD / VSS) | met by the stand-in, which agreed with the check at the check's node but read up to 0.23 points more drop without partition current; the check's top row stays open as a tool fault | release, `make ir-sum`, `make ir-grid-agree` |
| equivalence of the final netlists with the RTL | proved | the own job (`make equiv`) proves both final netlists equal to the RTL (certificates accepted); the sign-off's equiv proves each final netlist equal to its synthesized one; the sign-off's rtl check compares the synthesized netlists with the RTL, and at the partition 1,164 of its 70,438 compare points rest on 20,000 random cycles, so it is not a full proof | met by the own job | release |
| gate-level simulation from random starts | every run on both netlists | 24 of 24 at each level | met | release |
| scan shift and MBIST on the final netlists | every chain, all 36 macros | 4 + 16 chains (spare flops in them) and every macro pass, a stuck cell is found at each level | met | release, `make netsim` |
| macro clock gates | no access held back, no edge in an idle cycle | assertions in every bench run; unit bench and both faults caught (`make gate-fault`) | met | release |
| no control output unknown after reset (four states) | none | none in 500 cycles | met | release, `make xcheck` |
| coverage | 90% of lines and branches | 100% / 99.47% partition, 100% / 99.64% top | met | release |
| bench mutants | 26 of 30, 14 of 20 control | partition 27 of 30 and 19; top 27 of 30 and 16 | met | release |
| hand-off model against flat timing | every arc within 8 ps | largest difference 5.40 ps, no row beyond 8 ps; SoC reset bound 803 ps found and stated (828 ps before, which the release run's hand-off failed) | met on the release build from `69edb89` | release, `make handoff` |
| cells | partition ceiling 144,000 synthesized | 127,107 | met | release |
| sign-off | SIGNOFF PASS at every level from one `make signoff` | partition PASS; top OPEN on ir alone, 28 checks passed; release bars: partition PASS (29 checks), top FAIL on ir alone (29 passed) | open | release |

## Building and testing

The project needs the installed tools named in `tools/README.rst`, the
sign-off command `signoff`, the OpenROAD flow scripts' ASAP7 platform
(`$FLOW_HOME`), Verilator, Python 3 with numpy (for the IR stand-in of `make signoff`), GNU make, GNU time and `patch`.

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant
checks on both levels, the flow at full size through detailed routing and GDS at both
levels, the early sign-off run on each placed DEF, the floorplan and scan
check (also on a deliberately broken floorplan, which must fail), the
routed-layout gate (unconstrained endpoints, unmatched constraints, illegal
macros, unconnected supplies, unrouted nets, router markers and negative
slack not listed in `signoff/pending`), the final-layout targets with the
spare check and its fault test (`make spare-fault`), the equivalence proof of both final netlists, scan shift and MBIST on the final
netlists, and the four-state reset run. The front checks run beside the
flow. It also builds release 1.3's change on the routed top (`make eco`) and
judges it as the base: the front checks on its configuration
(`signoff/shrike_mdet_eco.toml`), the routed-layout gate
(`make eco-check-route`), the new paths' slack (`make eco-timing`), and the
final-layout targets, equivalence against the patched RTL, scan shift,
MBIST and the four-state run on the changed top. A trial from a clean
clone of `a7bc755` passed in 16 minutes, with the partition's and release
1.2's top's final DEFs identical byte for byte to release 1.2's and the
changed top's to the development build's (`runs/r30_change_development.rst`).
The base layers' CI trial
from a clean clone of `69edb89` passed in 12 minutes with the machine to
itself, with final DEFs identical byte for byte to those of release 1.2
(`runs/r29_release_1_2.rst`).

`make signoff` builds every level from a clean checkout to GDS, applies
release 1.3's change to the routed top, runs the whole sign-off of the
partition and of the changed top (`signoff/shrike_mdet_eco.toml`), and then
the project's own checks: final-layout
targets with the spare check, equivalence, netlist simulations, flat timing
across the hierarchy and clock latency, and last the top's IR drop from the
project's grid stand-in with the IR drop of both levels summed per rail next
to the bump map. The partition's sign-off (`-j 8`) starts once its GDS and
views exist, beside the top's flow; the top's (`-j 10`) follows, beside the
own checks. The release 1.2 run took 1 h 14 min 49 s on 15 cores and
48 GB: about 3 minutes to the partition's GDS and views, 36 min 2 s of
partition sign-off and 34 min 16 s of top sign-off, with 15.4 GB and
13.7 GB in the largest process (`runs/r29_release_1_2.rst`). Give every
make call on one build folder the same `NUM_CORES`, because the synthesis
command carries the thread count and a new count builds both levels again
from synthesis. A make call from a newer checkout merges the GDS again,
with new header dates in it.

Other targets: `make model` (reference model and bench vectors),
`make unit` (unit testbenches), `make synth`, `make place`, `make views`,
`make gds`, `make pictures` (`make pictures-doc` copies them into `doc/images`), `make bumps`, `make handoff` (the views for
chip integration, with the check of the block's timing model against flat
timing, `doc/integration.rst`), `make ir-maps` and `make ir-grid-maps`
(drop maps of the partition's whole run and of the top's stand-in,
copied into `doc/images` by `make ir-maps-doc`, `doc/ir_report.rst`), and each own check by name
(`check-final`, `ir-sum`, `equiv`, `netsim`, `xcheck`, `flat-timing`,
`clock-skew`) with its fault test (`check-fault`, `netsim-fault`,
`xcheck-fault`, `flat-fault`, `spare-fault`, `ir-grid-fault`,
`handoff-fault`, `handoff-ir-fault`), `make eco` (the change on the routed
top), `make eco-spare` (the spares that it used), and `make ir-grid-agree` (the IR
stand-in against the check in the check's own cases). `make density-map`
gives the placement density in 10 um bins, and with `DENSITY_OTHER` its
difference to another build. `make gate-fault` breaks the macro clock
gates' enables in the unit bench, where each gate's assertions must report
it, and `make power-units` sums a power run's instance table by unit and
checks it against the report (`make power-units-fault` feeds it a broken
row). Build outputs go to `build/`.

## Layout of the repository

The folders of the repository hold what the following table lists.

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog: `lane/`, `part/`, `top/`, `lib/` (wrappers of SRAMs, clock gate, clock mux, synchronizers) and the generated table package |
| `tb/` | top-level self-checking testbench; `netlist/` benches of scan shift, MBIST and the four-state reset run |
| `model/` | bit-exact arithmetic, cycle-exact block model, vector and table generators |
| `tests/` | bench vectors (`cases/`), unit benches (`unit/`), simulation models of the kit cells (`models/`) |
| `eco/` | release 1.3's patches of the RTL, testbench and model, applied to a copy |
| `designs/` | design descriptions of both levels and of the changed top |
| `constraints/` | SDC for each level and mode (func, shift, mbist) |
| `flow/` | one layout script per stage, settings per level, the timing checks across the hierarchy |
| `tools/` | command lines of the synthesis, layout, simulation and equivalence tools, synthesis script, equivalence jobs |
| `signoff/` | sign-off configurations, locked limits, bump map, open items |
| `doc/` | specification, interface, design review, integration notes, IR drop report, release note |
| `runs/` | run table, records and sign-off excerpts |
| `scripts/` | floorplan, scan, routed-layout and final-layout checks, spare check, placement density map, bump map, IR sum and the IR report's check, power by unit, GDS merge |
