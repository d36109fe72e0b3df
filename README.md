# shrike-mdet

shrike-mdet is the soft-output MIMO detector of the air-to-ground
base-station baseband SoC: 8 receive antennas, 4 users, 16-QAM, with a
slicing K-best search (K = 4), max-log soft bits, and an LMS channel update
with redetection for every resource block. It is built in ASAP7 for 1.41 GHz
at the SS corner, as four hardened partitions (`mdet_part`) and a top
(`shrike_mdet`). At the built size of one lane per partition it holds 36
SRAM macros (44 at two lanes). Every subcarrier's soft bits leave exactly
480 cycles after it was accepted.

Release 1.3 is built and judged. It mends three faults of the RTL that
were found at the ports and adds no function. The sizing parameter `LANES`
is set once, in `mdet_size_pkg`, so that a build at two lanes runs both
lanes of every partition; before, the partitions kept one lane while the
ingress steered RBs to lane 1, whose soft bits were lost. The macro
wrappers' clock-gate checks hold across scan entry and exit at any level
of the clock pins, and the delay buffer's, the egress's and the channel
memory's checks rest from MBIST's start until the core reset that follows
it. Only the sizing package and assertions changed, so the synthesized
netlists and the layout of both levels are those of release 1.2 byte for
byte. The partition is
signed off (**SIGNOFF PASS**). The top is **not signed off**. Its sign-off
ended **SIGNOFF OPEN** with 28 checks passed and ir open, because the
sign-off's ir check draws each partition's whole current at one point of
the top's grid (4.65% VDD, 4.46% VSS against 1.6%). Its run with the
release bars ended SIGNOFF FAIL on ir alone (29 checks passed), as release
1.2's did. That row stays in `signoff/pending` as
a fault of the check. The project's stand-in, `make ir-grid`, draws each
partition's current at its pins and gives the top 1.120% and 1.340%. The
release note is `doc/release.rst`.

A metal-only change that clears each sticky error by a ring write was
developed on release 1.2's routed top (run record r30) and is not part of
a release. Its patches, documents, stage scripts and sign-off
configuration (`eco/`, `flow/eco.mk`, `flow/10_change.tcl`,
`flow/11_change_db.tcl`, `flow/change_timing.tcl`,
`signoff/shrike_mdet_eco.toml`, `designs/shrike_mdet_eco.json`) stay in
the tree outside the build and CI. They run at commit `c38c209`
(`make eco`, and `make signoff` on the changed top).

![Routed top level: four partitions as abstracts, the spine and the columns with their wires, delay-buffer macros in the east column](doc/images/shrike_mdet_routed.png)

The picture is the routed top of the release 1.3 build (`make pictures-doc`);
`doc/images/mdet_part_routed.png` shows the routed partition.

## Releases

| release | commit that rebuilds it | record | change |
|---|---|---|---|
| 1.3 | `15e23d2` | `runs/r31_release_1_3.rst` | `LANES` set once for the block; assertions that hold across scan entry and exit and across MBIST over traffic; layout of 1.2 |
| 1.2 | `b4bbb8e` | `runs/r29_release_1_2.rst` | spare gates and flops in the base layers of both levels; partition setup reserve +4.4 ps; block power 571.20 mW |
| 1.1 | `71cf398` | `runs/r27_release_1_1.rst` | macro clocks gated on each macro's chip enable; block power 562.45 mW |
| 1.0 | `d3bab88` | `runs/r25_release.rst` | first release; block power 684.54 mW |

Main builds release 1.3. Its final DEFs are identical byte for byte to
those of release 1.2 (run record r31), because the synthesized netlists
of both levels are. The hand-off of release 1.3 was made on the release
build (`make handoff`), and its IR report was delivered from a clone of
`2c07abc` on that build (`runs/r31_release_1_3.rst`, section 6).

## Status

Every figure below comes from the release 1.3 run, one `make signoff` from
a clean checkout of commit `15e23d2` with an empty build folder, which took
3 h 1 min 54 s on 15 cores with the release bars of the partition beside
its last 95 minutes (`runs/r31_release_1_3.rst`), unless the last column names
another run. Release 1.3 changes the RTL's sizing package and assertions
alone, and its final DEFs are those of release 1.2 byte for byte, so the
layout figures equal release 1.2's. Figures that rest on the kit's
typical-only SRAM views, derated by 10% at SS and FF (integration notes,
section 2.2), or on assumed macro power are marked as estimates.

The targets and their status are listed in the following table, all of
release 1.3.

| target | limit | measured | status | run |
|---|---|---|---|---|
| workload power, sign-off's power check at TT (estimates) | block at most 581.9 mW and partition at most 135.2 mW | block 571.20 mW, partition 132.12 mW; the spare cells draw 1.79 mW of the block's (r29) | met | release |
| core clock at SS, routed (estimates on macro paths) | 709 ps, setup and hold met | sign-off's slack: partition +4.86 ps / +11.81 ps (54 of 54 items), top +22.32 ps / +4.91 ps (72 of 72 items); flow's extraction: partition +4.4 / +12.0 ps | met | release |
| partition setup reserve for a metal-only change (estimates on macro paths) | at least +3 ps in the flow's extraction and in flat timing at SS | +4.4 ps and +4.44 ps (sign-off +4.86 ps) | met | release |
| flat timing across the hierarchy (estimates on macro paths) | no negative slack in any mode at SS and FF | func setup +4.44 ps, hold +9.80 ps; shift hold +6.06 ps; mbist as func | met | release, `make flat-timing` |
| two lanes per partition | the block's bench passes at `LANES` = 2 | 12 of 12 runs, the workload at 1.0 subcarrier per cycle (release 1.2 lost lane 1's soft bits) | met | release, `make lanes2` |
| legal mode changes | no assertion stops a scan entry or exit or MBIST over traffic | scan entry and exit 32 of 32; MBIST 100, 250 and 400 cycles into a symbol at full load, at one and two lanes, 6 of 6 with the traffic after both resets exact | met | release, `make scan-exit`, `make mbist-traffic` |
| spare cells | every standard-cell site within 30 um of a complete module, at both levels | partition 59 modules, 944 cells, 118 flops, reach 28.998 um; top 77 modules and a ring group, 1,235 cells, 156 flops, reach 28.944 um | met | release, `make check-final` |
| router markers, unrouted nets, unconnected supplies | none | 0 at both levels | met | release, flow |
| drc | no rule class beyond a stock block's | none at either level (103 and 512 windows) | met | release |
| latency, equal for every subcarrier | at most 512 cycles | 480 in every bench run | met | release, bench |
| throughput (locked goal at one lane) | at least 0.5 subcarriers per cycle | 0.5039 | met | release, bench workload |
| die area (locked goals) | 50,659 um2 partition, 245,815 um2 block | 317.466 x 159.570 um (50,658), 701.946 x 350.190 um (245,814) | met | release |
| SLVT share | at most 28% per level and for the block | partition 19.8%, top 4.3%, block 18.9% | met | release, `make check-final` |
| partition utilization | 63% | 63.2% at the floorplan (63.4% with the spares, which are placed after it) | met at the floorplan | release, `make check` |
| channel between partitions | at most 12 um | 11.958 um | met | release, `make check-final` |
| static IR drop at the workload's power, per rail (estimates) | 0.8% partition, 1.6% top; 3% summed at 1.25 times | partition 0.558% / 0.568%; top 1.120% / 1.340% from the stand-in `make ir-grid` (the check reads 4.647% / 4.465%, drawing each partition's current at one point); summed at 1.25 times 2.098% / 2.386% (VDD / VSS) | met by the stand-in, which agreed with the check in both of its cases on this layout (r30); the check's top row stays open as a tool fault | release, `make ir-sum` |
| equivalence of the final netlists with the RTL | proved | the own job (`make equiv`) proves both final netlists equal to the RTL (certificates accepted); the sign-off's equiv proves each final netlist equal to its synthesized one; the sign-off's rtl check compares the synthesized netlists with the RTL, and at the partition 1,167 of its 70,438 compare points rest on 20,000 random cycles, so it is not a full proof | met by the own job | release |
| gate-level simulation from random starts | every run on both netlists | 24 of 24 at each level | met | release |
| scan shift and MBIST on the final netlists | every chain, all 36 macros | 4 + 16 chains (spare flops in them) and every macro pass, a stuck cell is found at each level | met | release, `make netsim` |
| macro clock gates | no access held back, no edge in an idle cycle | assertions in every bench run and through every scan entry and exit; unit bench and both faults caught (`make gate-fault`) | met | release |
| no control output unknown after reset (four states) | none | none in 500 cycles | met | release, `make xcheck` |
| coverage | 90% of lines and branches | 100% / 99.47% partition, 100% / 99.64% top | met | release |
| bench mutants | 26 of 30, 14 of 20 control | partition 27 of 30 and 19; top 27 of 30 and 16 | met | release |
| hand-off model against flat timing (estimates on macro paths) | every arc within 8 ps | largest difference 5.40 ps, no row beyond 8 ps; SoC reset bound 803 ps found and stated (0.81 ps to spare) | met | release, `make handoff` |
| cells | partition ceiling 144,000 synthesized | 127,107 | met | release |
| sign-off | SIGNOFF PASS at every level from one `make signoff` | partition PASS (28 checks); top OPEN on ir alone, 28 checks passed; release bars: partition PASS (29 checks), top FAIL on ir alone (29 passed) | open | release |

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
slack not listed in `signoff/pending`), the final-layout targets with the
spare check and its fault test (`make spare-fault`), the equivalence proof of both final netlists, scan shift and MBIST on the final
netlists, the four-state reset run, and the mode benches (`make modes`:
the block's bench at two lanes, scan entry and exit at every clock pin
level, MBIST over traffic at one and two lanes). The front checks run
beside the flow. A trial from a clean clone of `3730470` passed in
53 minutes beside the release bars and the hand-off, with final DEFs
identical byte for byte to the release build's (`runs/r31_release_1_3.rst`,
section 8).

`make signoff` builds every level from a clean checkout to GDS, runs the
whole sign-off of the partition and of the top, and then the project's own
checks: final-layout
targets with the spare check, equivalence, netlist simulations, flat timing
across the hierarchy and clock latency, and last the top's IR drop from the
project's grid stand-in with the IR drop of both levels summed per rail next
to the bump map. The partition's sign-off (`-j 8`) starts once its GDS and
views exist, beside the top's flow; the top's (`-j 10`) follows, beside the
own checks. The release 1.3 run took 3 h 1 min 54 s on 15 cores and
48 GB, with the partition's release bars beside its last 95 minutes: about 7
minutes to the partition's GDS and views, 1 h 16 min 15 s of partition
sign-off and 1 h 24 min 51 s of top sign-off, with 14.9 GB and 14.6 GB in
the largest process (`runs/r31_release_1_3.rst`; release 1.2's alone took
1 h 14 min 49 s, r29). Give every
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
`handoff-fault`, `handoff-ir-fault`), `make modes` (`lanes2`, `scan-exit`,
`mbist-traffic`), and `make ir-grid-agree` (the IR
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
| `tests/` | bench vectors (`cases/`), unit benches (`unit/`), benches of two lanes and mode changes (`modes/`), simulation models of the kit cells (`models/`) |
| `eco/` | patches of the RTL, testbench, model and documents of the sticky-error clear, a metal-only change that is not released; they run at `c38c209` |
| `designs/` | design descriptions of both levels, and of the changed top (used at `c38c209`) |
| `constraints/` | SDC for each level and mode (func, shift, mbist) |
| `flow/` | one layout script per stage, settings per level, the timing checks across the hierarchy |
| `tools/` | command lines of the synthesis, layout, simulation and equivalence tools, synthesis script, equivalence jobs |
| `signoff/` | sign-off configurations, locked limits, bump map, open items |
| `doc/` | specification, interface, design review, integration notes, IR drop report, release note |
| `runs/` | run table, records and sign-off excerpts |
| `scripts/` | floorplan, scan, routed-layout and final-layout checks, spare check, placement density map, bump map, IR sum and the IR report's check, power by unit, GDS merge |
