# Morava-JSC

JSC is the sampling-jitter and shear corrector of an FTIR sounder processor. It resamples 48 detector channels onto
the nominal path-difference grid by cubic Lagrange interpolation, at positions from a timing-error model of eight
scan harmonics and a per-channel shear term, and refines the harmonic coefficients once a scan from the ghost bins that
the spectral block returns. It is one flat level, `jsc`, in sky130 (sky130hd cells and eight of the kit's SRAM
macros) at 83.3 MHz, closed to a long-life grade with an end-of-life derate in every setup check.

![routed layout, run r15](runs/r15_routed.png)

Release 1.0 is the commit that carries this README. Its design and flow are those of commit f1d0661, from which the
release run (flow run r15 and sign-off run sf9) ran `make signoff` on a clean checkout with an empty `build/`: it
rebuilt the block to GDS and the hand-off views, ran the whole sign-off and the own scripts. Every check of the
sign-off command passed but one, the record check, which compared the run's figures with those of run r12 still
in `runs/signoff.csv`; sign-off run sf10 on the same layout then recorded the release figures and ended in SIGNOFF
OPEN, with only the die-area goal open. The later commits change only records, documents and the floorplan check, and a `make gds`
at the release commit in the release checkout rebuilt no stage. The block is not signed off on the die area, the
clock insertion delay at ss and the slew at 12 clock-tree pins, which stand in `signoff/pending` with their figures
and causes. The floorplan, the clock tree and the closure are recorded in *Floorplan, clock tree and closure*.

## Targets

| Target | Requirement | Measured | Commit, run | State |
|---|---|---|---|---|
| core clock at ss_100C_1v60, OCV and 6% aging | 12.0 ns | WNS +0.047 ns in function mode, +0.599 ns in shift mode; no clock delay cell on any port path | f1d0661, sf9 | met |
| hold at ff_n40C_1v95 | >= 0 | +0.047 ns, both modes | f1d0661, sf9 | met |
| register clock, scan shift | 50 ns, 40 ns | both modes timed at every corner | f1d0661, sf9 | met |
| latency without contention | <= 13 cycles | 13, asserted on every beat in every bench run | f1d0661, sf9 | met |
| throughput | >= 990 samples a lane per 1000 cycles | 1000 | f1d0661, sf9 `test=workload` | met |
| cells | 37,000 planned | 50,416 at synthesis, 70,502 placed with scan, tree and repair | f1d0661, sf9 | size corrected |
| outline | L, 1.6:1, box at most 4.557 mm2 (46% of the free core) | 2,913.6 x 1,822.4 um, 5.310 mm2, 16.5% over; cells fill 44.0% of the free core (own script) | f1d0661, r15 and sf9 | missed |
| pins | by side | all 341 signal pins on their sides, `clk` between lane 1's macros | 0eb3547, CI | met |
| layers | signals met1 to met4, grid met4 and met5 | as set; sign-off routing check passed | f1d0661, sf9 | met |
| max transition, data | 0.75 ns | no pin over, every corner | f1d0661, sf9 | met |
| max transition, clock tree | 0.40 ns | 12 pins over 0.40 ns at ss in each mode, largest 0.419 ns; at most 0.248 ns at tt and 0.186 ns at ff (own script) | f1d0661, r15 | missed |
| clock-pin slew at typical | <= 150 ps | at most 108 ps at tt (0.168 ns at ss) at 10,847 register and 16 SRAM clock pins (own script); sign-off clocks check passed | f1d0661, r15 and sf9 | met |
| clock insertion | <= 3.5 ns | 5.79 ns at ss with derates (5.21 ns without), 3.25 ns at tt, 2.17 ns at ff (own script) | f1d0661, r15 | missed |
| clock skew | <= 0.6 ns | 0.468 ns at ss with derates, 0.314 ns at tt, 0.256 ns at ff, SRAM clock pins counted (own script) | f1d0661, r15 | met |
| clock trunks | met3/met4, double width and spacing | all 933 trunk nets on the double rule; no wiring off met3/met4 beyond 874 um of pin access (own script) | f1d0661, r15 | met |
| reset crossing, scan chains | reset bypass only in test mode; 8 chains | crossings passed; every chain returns its pattern (own script) | f1d0661, sf9 and r15 | met |
| static IR drop | <= 2% a rail | 0.048% on VDD and 0.043% on VSS, fed over the 70 met5 pin shapes of VDD and the 68 of VSS (SRAM power an estimate) | f1d0661, sf9 | met |
| DRC, LVS | clean | DRC clean on the merged GDS, LVS clean | f1d0661, sf9 | met |
| coverage, mutants | 90% lines and branches; mutants at the bars | 99.9% lines, 99.6% branches; 27 of 30 mutants, 20 of 20 in control logic | f1d0661, sf9 | met |
| hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC, each checked | all built by `make views` and each check passed | f1d0661, r15 | met |

Figures from "own script" come from `make signoff-scripts` on the layout of the run named; the rest from the sign-off
command's report of the run named, excerpted in the run record *Floorplan, clock tree and closure* (section Release
run). Runs r15 and sf9 are the release run: `make signoff` from a clean checkout of f1d0661 with an empty `build/`.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module a file, top `jsc` |
| `tb/`, `tests/` | self-checking testbench, case generator and generated cases |
| `model/` | bit-exact reference model and its tests |
| `constraints/` | SDC for each mode, flow SDC, derate and transition scripts |
| `flow/`, `scripts/` | floorplan, power grid, scan, placement, clock tree and routing scripts |
| `signoff/` | sign-off configuration, the locked limits, the pending list and the project's own check scripts |
| `tools/` | everything that names the team's tools, with their versions (document *Tools*, section Versions) |
| `doc/` | specification, interface, design review |
| `runs/` | run table, run records, sign-off figures and the layout pictures |

## Building and testing

The project needs the installed sky130A PDK, OpenROAD, Verilator, Yosys, KLayout, the team's synthesis, layout,
simulation and equivalence tools listed in *Tools* (section Versions), and the machine's `signoff` command, which is the
project's sign-off.

The test command, which CI runs, is:

```
bash .ci/run
```

It runs `signoff run signoff/jsc.toml --only lock,design,bench,mutants,coverage`, the flow through global placement with its checks,
the equivalence of the synthesized and the placed netlist with the RTL, `signoff run --early` on the placed DEF, the
floorplan and scan target check, and the model's tests. `make dplace` builds to detailed placement in `build/`, and
`make picture` draws the placed layout. `make gds` builds to the routed DEF, netlist and GDS.

`make signoff` rebuilds to GDS and the hand-off views (`make views`, each view with its own check; document
*JSC integration notes*), runs the sign-off command, and then the project's own scripts (`make signoff-scripts`:
clock slew, skew and insertion, trunk report, scan flush, four-state reset simulation, utilization, and the
end-of-life setup report on sign-off's parasitics). `make views-faults` shows each view check failing on a damaged
copy, and `make signoff-scripts-faults` does the same for the own scripts. The sign-off figures in
`runs/signoff.csv` were recorded with `signoff run signoff/jsc.toml -j 10 -D layout=<folder> --record` on a copy of
the release run's layout outputs (run sf10).

## Open items

- Die area: the bounding box is 5.310 mm2, 16.5% over the 4.557 mm2 goal. The west wing stacks three rows of
  macros, and the two horizontal channels between them carry all of the west wing's traffic; below 104 um each
  they overflowed global routing. Seven outlines were tried (*Floorplan, clock tree and closure*, Outlines).
- Clock insertion delay at ss: 5.79 ns with derates (5.21 ns without) against 3.5 ns; 3.25 ns at tt and 2.17 ns
  at ff. A register is eight to ten cells from the `clk` port, and the kit's Liberty puts even a six-cell path at
  3.58 ns at ss with the end-of-life derate. The scripted tree was built
  for slew and skew first; the tree builder's tree of run r12 reached 4.49 ns with 47 tree pins over 0.40 ns.
- Slew inside the clock tree at ss: 12 pins over 0.40 ns in each mode, largest 0.419 ns, at the outputs and leaf
  inputs of the two copies of the `u_timing.u_staged_gate` clock gate, each of which drives five leaf buffers.
- Setup at ss is met by 0.047 ns, hold at ff by 0.047 ns. Paths through the SRAMs rest on their typical timing view,
  which sign-off scales by the kit cells' slow-to-typical ratio (a derate over 2 at ss), so they are estimates, as
  are the macros' power and IR drop.
- The flow's own routed report counts paths from `scan_en` into the register port, which the sign-off modes hold
  constant; they read up to -0.31 ns there and are not repaired away.
- Sign-off's equivalence compares the final netlist with scan held off (`scan_en` = 0); the chains are checked by the
  own scan flush.
- A SHEAR write during streaming pauses the sample input for up to 8 cycles (JSC interface, Sample streams).
- Mutants 10, 11 and 26 survive; why no bench catches them is written in *RTL freeze and runs r3 to r12* (RTL changes
  and freeze).
- The release run's sign-off (sf9) failed its record check only, because `runs/signoff.csv` still held the figures of
  run r12; sf10 recorded the release layout's figures.
