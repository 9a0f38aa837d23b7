# Coquille-BRX

Coquille-BRX is the upstream receiver of the G.998.1 ATM-based multi-pair
bonding function of a central-office aggregation chip, in IHP SG13G2 with a
100 MHz core clock. Four lane partitions (`brx_lane`, hardened once and
placed four times) each take the cell bus of one transceiver, check and
store the cells, and announce them to the top (`brx_top`). The top puts the
cells of each of 16 bonding groups back in sequence, declares missing cells
lost after a programmable differential-delay timeout, reassembles AAL5
frames in two engines and streams them to the packet buffer on two
AXI4-Stream ports. Configuration and counters sit behind an AHB-Lite slave.

The specification is in `doc/` (start with `doc/spec.rst`; ports and
registers are in `doc/interface.rst`, and the chip team's notes in
`doc/integration.rst`).

![brx_top routed (partition pin strips run): four lane partitions along the south edge, the top's strip above them with its two window SRAMs near its centre, and the band of lower-layer wiring along the partitions' north edges](runs/brx_top_pin_strips.png)

## Targets and results

Figures come from the layout of the partition pin strips run
(`runs/2026-12-26-partition-pin-strips.rst`, "pin strips run" below): the partition of d3ecba2,
bit for bit the one of the antenna diodes run
(`runs/2026-12-26-antenna-diodes.rst`), and the top of d3ecba2 and
9f9bec5, laid out from its floorplan against that partition, with an
antenna diode at every SRAM and partition input and no Metal5 near the
partitions' pins. Timing is extracted, with 5% OCV and the locked
uncertainties.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup slack, slow, both modes (partition / top) | 0 ns | +1.153 / **-0.169 ns** (2 endpoints, listed in `signoff/pending`) | pin strips run |
| Hold slack, fast, both modes (partition / top) | 0 ns | +0.050 / **-0.0005 ns** (1 endpoint, listed in `signoff/pending`) | pin strips run |
| Core clock insertion, flat, slow | 5.1 ns | 3.933 ns | pin strips run, check-clocks |
| Core clock skew, flat, slow | 0.8 ns | **0.836 ns** (listed in `signoff/pending`) | pin strips run, check-clocks |
| Lane clock insertion / skew, flat, slow | 2.7 / 0.5 ns | 2.195 / 0.313 ns | pin strips run, check-clocks |
| Fabric clock insertion / skew, slow | 2.7 / 0.5 ns | 2.391 / 0.364 ns | pin strips run, check-clocks |
| Clock slew at typical (partition / top) | 150 ps | 84.5 / 62.9 ps | pin strips run |
| Port skew in shift, slow (partition / top) | 1.5 ns | 0.213 / 1.251 ns | pin strips run |
| Gray bus datapath / spread, slow | 5.0 / 1.5 ns | 0.486 / 0.536 ns | pin strips run, check-gray |
| In-order cell latency (inside a frame / end of frame) | 20 core cycles | 13 / 18 | pin strips run, check-latency |
| Lane throughput, `bench_lane_clocks_per_cell` | 53 at most | 53 | pin strips run (bench) |
| Engine input, `bench_burst_cycles_per_word` | 1.0 at most | 1.0 | pin strips run (bench) |
| Differential delay per group at 25 Mb/s | 1 ms | 1.0 ms: 90 of 90 cells delivered in order, none lost; 1.2 ms: every late cell lost 1,099.9 to 1,163.1 us after the next arrived | pin strips run, check-diffdelay |
| Cells, synthesized (partition / top / block) | about 70,000 in the block | 13,245 / 48,633 / 101,613 | pin strips run |
| Cells, placed and routed (partition / top) | - | 19,430 / 90,473 | pin strips run |
| SRAMs placed (4 in each partition, 2 in the top) | 18 | 18 | pin strips run (sign-off `macros`) |
| Partition utilization, routed | 56% | 55.6% | pin strips run, check-outline |
| Channels between partitions | 40 um | 39.84 um | pin strips run, check-outline |
| Die aspect | 2:1 (1.9 to 2.1) | 1.989 | pin strips run |
| Outline, partition / die | 1,853,656 / 11,313,767 um2 (goals) | 1,853,656 / 11,313,767 um2 | pin strips run |
| Static IR drop, partition / top / sum (worst rail) | 1.5% / 1.5% / 3% | 0.399% / 0.620% / 1.002% | pin strips run, check-ir |
| Power on the workload run (top, partitions included) | - | 60.14 mW (partition 7.79 mW) | pin strips run |
| Line / branch coverage, partition | 90% / 90% | 100% / 98.95% | pin strips run |
| Line / branch coverage, top | 90% / 90% | 99.71% / 98.72% | pin strips run |
| Mutants caught (partition / top) | locked bars | 28 of 30 / 26 of 30 (control 19 of 20 / 20 of 20) | pin strips run |
| Scan chains shifting their patterns (partition / top) | all | 4 of 4 / 24 of 24 | pin strips run, check-scan |
| Control outputs unknown after reset | none | none | pin strips run, check-xprop |
| Slew / capacitance / fanout (partition) | none over | 0 / 0 / 0 pins | pin strips run |
| Slew / capacitance / fanout (top) | none over | 0 / 0 / 0 pins | pin strips run |
| Antenna, sign-off's `check_antennas` (partition / top) | clean | clean / clean, but blind inside the SRAMs and partitions (`tool:` rows) | pin strips run |
| Antenna on the GDS, strict deck, gates over 200 (partition / top) | none over 220 | 0 / 2 gates at 218 on Metal4 (one input of `u_lane0`), which stand | pin strips run, check-antenna |
| DRC / LVS (partition / top) | clean | clean / clean at both levels | pin strips run |

The block has about 102,000 synthesized cells against the requirements'
estimate of about 70,000, because the top has 48,633 against the 18,000
first planned. The planned top size is corrected to 49,000 (nothing is
padded or cut): the 2,048 window valid bits are flip-flops, since a core
reset must clear them in one cycle and the loss rule searches a group's 128
bits at once, and the 104 counters of 32 bits and the engines' eight
contexts each took more than estimated.

## Release

Release 1.2 (the commit tagged `v1.2`) is the last release
(`runs/2026-12-23-release-1.2.rst`). Since then the partition's parser has
been mended (cut cells, headers corrected to the idle pattern, and the lane
reset's path into the read side of the elastic buffer), the core tree has
been built to the corrected budget, the partition's outline has been pinned
at its RTL-freeze size, the routed top gets a setup repair by sizing, every
SRAM and partition input has an antenna diode beside it, and both levels
get a hold check on their routed, extracted wires, and the top's global
router keeps Metal5 out of the strips at the partitions' pins. The layout
of the partition pin strips run carries all of it:

| Level or check | Verdict |
|---|---|
| `brx_lane` sign-off | SIGNOFF PASS, 29 checks passed |
| `brx_top` sign-off | SIGNOFF FAIL, 28 checks passed; `slack` fails (setup -0.169 ns at 2 endpoints, hold -0.0005 ns at 1), and `macros` failed only on a stale `signoff/pending` row, now removed |
| Own checks | 9 of 11 pass; `check-clocks` (flat core skew 0.836 ns against 0.8) and `check-flat` (the top's setup and hold misses, read flat) fail |

The partition is signed off. The top is not: it misses setup at two
endpoints of the register bank, whose capturing branch behind the bank's
stage gate is clocked 0.336 ns before the launching register, and hold by
half a picosecond at one scan input of the same bank, and its flat core
clock skew is over its limit. All three stand in `signoff/pending` with
their figures and causes. The strict antenna check passes at both levels,
and the top's `macros` check no longer finds a difference from the
partition's abstract. Sign-off's antenna check stays open at both levels
as a `tool:` row (see Building and checking), and `make check-antenna`
stands in for it. A clean rebuild of this commit has not been run. The
release bars (`signoff run --release`) were not run on this layout, so it
carries no release tag.

Every ECO stage of the flow ran in this layout, the top's setup sizing
and both levels' hold check included. No ECO script or RTL patch is kept
outside the flow.

## Hand-off

`make handoff`, run on the sign-off build, writes each level's views and
reports to `build/handoff/LEVEL/`. The files below came from the build of
the parser mend rebuild (`runs/2026-12-25-lane-parser-rebuild.rst` has
excerpts of the reports). It was not run on the layouts of the antenna
diodes run or the partition pin strips run.

| View or report | `brx_lane` | `brx_top` |
|---|---|---|
| GDS (checked against each macro's and partition's own GDS, `reports/gds.txt`) | `6_final.gds` | `6_final.gds`, with the partition drawn in it four times |
| Final netlist | `6_final.v` | `6_final.v`, and the partition's as `brx_lane_6_final.v` |
| SPEF at nominal, slow and fast (sign-off's capacitance factors 1.0, 1.12, 0.88) | `6_final.spef`, `6_final_slow.spef`, `6_final_fast.spef` | the same names, and the partition's as `brx_lane_6_final*.spef` |
| LEF abstract | `brx_lane.lef` | `brx_top.lef`, one block that covers the four partitions under the strip (`reports/abstract.txt`) |
| Liberty timing models, slow, typical and fast | `brx_lane_slow.lib`, `brx_lane_typ.lib`, `brx_lane_fast.lib` | `brx_top_slow.lib`, `brx_top_typ.lib`, `brx_top_fast.lib` |
| SDC of both modes | `brx_lane.func.sdc`, `brx_lane.shift.sdc` | `brx_top.func.sdc`, `brx_top.shift.sdc` |
| Timing reports by clock group, both modes, slow and fast: worst setup and hold paths, port paths, clock insertion and skew | `reports/timing_{func,shift}_{slow,fast}.txt` | the same |
| Gray-bus skew, slow and fast | `reports/gray_skew_{slow,fast}.txt` | the same, flat with the partitions |

The SDC files source `/opt/signoff/sdc.tcl` for the mean clock arrival that
the port budgets count from, so a chip flow needs that file beside them.

## Building and checking

Tools that the project needs, all on the path: `signoff` (the sign-off
command; only its SIGNOFF PASS signs a level off), `yosys` with `read_slang`,
`openroad` and `sta`, `verilator` 5, `iverilog` 13, `klayout`, `python3`
with `venv`, and the IHP SG13G2 PDK under `$PDK_ROOT/ihp-sg13g2`.
`make model` also needs the Debian package `rumur`, which it installs when
it is missing.

The test command is

    make ci

which `.ci/run` calls on every landing. It runs the reference model's
tests, `signoff run --only lock,design,bench,coverage,mutants` at both
levels (coverage must reach 90% of lines and branches), the partition's
flow through global placement (failing on an unconstrained endpoint, a
constraint that matches nothing, an illegal macro or an unconnected
supply), the floorplan and scan check on the placed partition, and
`signoff run --early` at both levels. CI places only the partition, so the
top's early check runs on its synthesized netlist without a timing view of
the partition: paths into and out of the partitions, and the band of lane
port buffers under them, are judged only by `make signoff`.

Other targets:

| Target | What it does |
|---|---|
| `make model` | the two Murphi models of the sequence window (outside CI) |
| `make lane`, `make top` | each level through every stage to GDS, a stage again only when its inputs changed |
| `make signoff` | every level from a clean build to GDS, `signoff run` at both levels, then every own check; writes `build/signoff/own_checks.txt` with each check's result and the run's duration |
| `make release` | every level from a clean build to GDS, `signoff run --record` and then `--release` at each level, the hand-off and every own check, each into its own folder under `build/signoff/`; writes `build/release.txt` with each verdict and the run's duration |
| `make handoff` | the hand-off views and reports above, from the sign-off build |
| `make check-latency` | in-order cell latency on the RTL, inside a frame and at end of frame, against 20 core cycles |
| `make check-diffdelay` | the bench's `diffdelay` run: one group at 25 Mb/s with 1.0 ms and then 1.2 ms of differential delay between two lanes (about 5 ms simulated, so outside the sign-off's bench runs) |
| `make check-xprop` | four-state reset simulation in Icarus: no control output unknown after each reset |
| `make check-scan` | scan shift through every chain of a level's final netlist (`SCAN_LEVEL=brx_top` for the top) |
| `make check-gray` | every Gray pointer bus: datapath and spread with clocks, both corners, flat at the top |
| `make check-clocks` | insertion and skew of every clock at every flop and SRAM pin, both corners, flat at the top |
| `make check-flat` | flat timing of the top with the four partitions' netlists and parasitics, both modes, slow and fast |
| `make check-ir` | static IR drop of each level against 1.5% and their sum against 3% |
| `make check-outline` | the routed partition's utilization, the channels, the outline, the row of partitions and the band of lane port buffers |
| `make check-antenna` | the kit's KLayout antenna deck, changed at run time to count a diode or driver only from the layer that joins it, on each level's GDS with the SRAMs and partitions in it (a ratio up to 220 may stand); the deck must first find the fault in `tests/cases/antenna_fault.py` |

These own checks cover what the sign-off command does not measure; each was
seen to fail on a bad input (`runs/`). Sign-off's antenna check
(`check_antennas`) sees a macro only through its LEF, which gives no
antenna figures for the metal and gates inside a partition and only part
of an SRAM's, so it cannot serve nets into them. That item stays open in
`signoff/pending` as a `tool:` row at both levels, and `make
check-antenna` stands in for it. Build results go to `build/`, which
is not committed. Run records are in `runs/`, and the changes of each
release in `CHANGELOG.rst`.
