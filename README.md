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
registers are in `doc/interface.rst`).

![brx_top routed (full sign-off run of 50283bc): four lane partitions along the south edge, the top's strip above them with its two window SRAMs near its centre](runs/brx_top_final.png)

## Status

The design is **not signed off**. The latest full sign-off run, of commit
50283bc (`runs/2026-12-22-rc-factors-signoff.rst`), rebuilt both levels to
GDS in 3 h 37 min. The partition is `SIGNOFF OPEN` on one pin over its
capacitance limit. The top is `SIGNOFF OPEN` on three lane input nets over
the antenna ratio, setup at seven clock-gate enables
(-0.343 ns), one hold endpoint (-0.001 ns), the shift mode's port skew and
output hold, slew on the `scan_mode` net, and the partition's result. Seven
of the nine own checks passed; the flat core clock tree (insertion and
skew) and flat setup did not. DRC, LVS, equivalence, the register
comparison, crossings, IR drop, power, the bench, coverage, mutants and
gate-level simulation passed at both levels.

The RTL is frozen at commit ad62277. From then on an RTL change needs a
reason from a report, a review or a failing test, named in its commit. One
change has followed: c0668ac registers only bits 16 to 4 of the AAL5
engines' frame limit, whose bit 3 synthesis had tied to 1, which failed the
top's register comparison. The outline that 56% utilization gives, recorded
in `doc/spec.rst` (Floorplan), is the one to be fixed: partitions of
1,145.76 x 1,617.84 um in a die of 4,743.36 x 2,385.18 um.

Every miss of the last full run stands in `signoff/pending` with its figure.

## Targets and results

Figures come from `make signoff` at commit 50283bc, recorded in
`runs/2026-12-22-rc-factors-signoff.rst`, unless the row names another run.
Timing is extracted, with 5% OCV and the locked uncertainties.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup slack, slow, both modes (partition / top) | 0 ns | +0.966 / -0.343 ns | full sign-off |
| Hold slack, fast, func (partition / top) | 0 ns | +0.041 / -0.001 ns | full sign-off |
| Output hold in shift, fast (top) | 0 ns | -0.234 ns | full sign-off |
| Core clock insertion, flat, slow | 5.1 ns | 5.261 ns | full sign-off, check-clocks |
| Core clock skew, flat, slow | 0.8 ns | 1.234 ns | full sign-off, check-clocks |
| Lane clock insertion / skew, flat, slow | 2.7 / 0.5 ns | 2.569 / 0.463 ns | full sign-off, check-clocks |
| Fabric clock insertion / skew, slow | 2.7 / 0.5 ns | 1.131 / 0.304 ns | full sign-off, check-clocks |
| Clock slew at typical (partition / top) | 150 ps | 58 / 60 ps | full sign-off |
| Port skew in shift (partition / top) | 1.5 ns | 0.692 / 3.579 ns | full sign-off |
| Gray bus datapath / spread, slow | 5.0 / 1.5 ns | 0.975 / 1.131 ns | full sign-off, check-gray |
| In-order cell latency (inside a frame / end of frame) | 20 core cycles | 13 / 18 | full sign-off, check-latency |
| Partition utilization, routed | 56% | 55.3% | full sign-off, check-outline |
| Channels between partitions | 40 um | 39.84 um | full sign-off, check-outline |
| Die aspect | 2:1 (1.9 to 2.1) | 1.989 | full sign-off, check-outline |
| Static IR drop, partition / top / sum | 1.5% / 1.5% / 3% | 0.405% / 1.272% / 1.526% | full sign-off, check-ir |
| Power on the workload run (top, partitions included) | - | 62.23 mW | full sign-off |
| Line / branch coverage, partition | 90% / 90% | 100% / 99.47% | full sign-off |
| Line / branch coverage, top | 90% / 90% | 99.19% / 98.22% | full sign-off |
| Mutants caught (partition / top) | locked bars | 27 of 30 / 26 of 30 | full sign-off |
| Scan chains shifting their patterns (partition / top) | all | 4 of 4 / 24 of 24 | full sign-off, check-scan |
| Control outputs unknown after reset | none | none | full sign-off, check-xprop |
| Antenna (partition / top) | clean | clean / 3 nets | full sign-off |
| DRC / LVS (both levels) | clean | clean | full sign-off |

## Building and checking

Tools that the project needs, all on the path: `signoff` (the sign-off
command; only its SIGNOFF PASS signs a level off), `yosys` with `read_slang`,
`openroad` and `sta`, `verilator` 5, `iverilog` 13, `klayout`, `python3`
with `venv`, and the IHP SG13G2 PDK under `$PDK_ROOT/ihp-sg13g2`.
`make model` also needs the Debian package `rumur`, which it installs.

The test command is

    make ci

which `.ci/run` calls on every landing. It runs the reference model's
tests, `signoff run --only lock,design,bench,coverage,mutants` at both
levels (coverage must reach 90% of lines and branches), the partition's
flow through global placement (failing on an unconstrained endpoint, a
constraint that matches nothing, an illegal macro or an unconnected
supply), the floorplan and scan check on the placed partition, and
`signoff run --early` at both levels.

Other targets:

| Target | What it does |
|---|---|
| `make model` | the two Murphi models of the sequence window (outside CI) |
| `make lane`, `make top` | each level through every stage to GDS, a stage again only when its inputs changed |
| `make signoff` | every level from a clean build to GDS, `signoff run` at both levels, then every own check; writes `build/signoff/own_checks.txt` with each check's result and the run's duration |
| `make handoff` | GDS, netlist, SPEF (nominal, and slow and fast at sign-off's capacitance factors), LEF, Liberty for each corner and the SDC of both modes for each level, in `build/handoff/` |
| `make check-latency` | in-order cell latency on the RTL, inside a frame and at end of frame, against 20 core cycles |
| `make check-xprop` | four-state reset simulation in Icarus: no control output unknown after each reset |
| `make check-scan` | scan shift through every chain of a level's final netlist (`SCAN_LEVEL=brx_top` for the top) |
| `make check-gray` | every Gray pointer bus: datapath and spread with clocks, both corners, flat at the top |
| `make check-clocks` | insertion and skew of every clock at every flop and SRAM pin, both corners, flat at the top |
| `make check-flat` | flat timing of the top with the four partitions' netlists and parasitics, both modes, slow and fast |
| `make check-ir` | static IR drop of each level against 1.5% and their sum against 3% |
| `make check-outline` | the routed partition's utilization, the channels, the outline and the row of partitions |

These own checks cover what the sign-off command does not measure; each was
seen to fail on a bad input (`runs/`). Build results go to `build/`, which
is not committed. Run records are in `runs/`.
