# Morava-JSC

JSC is the sampling-jitter and shear corrector of an FTIR sounder processor. It resamples 48 detector channels onto
the nominal path-difference grid by cubic Lagrange interpolation, at positions from a timing-error model of eight
scan harmonics and a per-channel shear term, and refines the harmonic coefficients once a scan from the ghost bins that
the spectral block returns. It is one flat level, `jsc`, in sky130 (sky130hd cells and eight of the kit's SRAM
macros) at 83.3 MHz, closed to a long-life grade with an end-of-life derate in every setup check.

![routed layout, run r12](runs/r12_routed.png)

The block is routed to GDS (run r12, commit 2ad00cb), and the whole sign-off run on it (sf7), both modes at every
corner, ended in SIGNOFF PASS with all 29 checks passed. Four targets that the sign-off command does not measure are
missed and stand in `signoff/pending` with their figures and causes: the die area, the clock insertion delay, the
slew inside the clock tree at ss, and 47 um of met1 on one clock trunk net. RTL freeze is declared at commit cb58449
(run record *RTL freeze and runs r3 to r12*, section RTL changes and freeze).

## Targets

| Target | Requirement | Measured | Commit, run | State |
|---|---|---|---|---|
| core clock at ss_100C_1v60, OCV and 6% aging | 12.0 ns | WNS +0.016 ns (sample_in_valid to u_timing.lanes[2].u_lane.prepared[1]); shift mode +0.127 ns | 2ad00cb, sf7 | met |
| hold at ff_n40C_1v95 | >= 0 | +0.122 ns, both modes | 2ad00cb, sf7 | met |
| register clock, scan shift | 50 ns, 40 ns | both modes timed at every corner; shift setup met | 2ad00cb, sf7 | met |
| latency without contention | <= 13 cycles | 13, asserted on every beat in every bench run | 2ad00cb, sf7 | met |
| throughput | >= 990 samples a lane per 1000 cycles | 1000 | 2ad00cb, sf7 `test=workload` | met |
| cells | 37,000 planned | 50,416 at synthesis, 69,010 placed with scan, tree and repair | 2ad00cb, r12 | size corrected |
| outline | L, 1.6:1, 46% of free core | 2,999.2 x 1,876.8 um, box 24.2% over the 46% outline; cells fill 37.4% of the free core (own script) | 37bb8fd, f1; 2ad00cb, r12 | missed |
| pins | by side | all 341 signal pins on their sides | f082971, p2 | met |
| layers | signals met1 to met4, grid met4 and met5 | as set; sign-off routing check passed | 2ad00cb, sf7 | met |
| max transition, data | 0.75 ns | no pin over, every corner | 2ad00cb, sf7 | met |
| max transition, clock tree | 0.40 ns | 47 tree pins over at ss in each mode, largest 0.584 ns; at most 0.368 ns at tt and 0.265 ns at ff (own script) | 2ad00cb, r12 | missed |
| clock-pin slew at typical | <= 150 ps | at most 143.7 ps at 10,847 register and 16 SRAM clock pins | 2ad00cb, sf7 and r12 | met |
| clock insertion | <= 3.5 ns | 4.49 ns at ss with derates, SRAM clock pins counted (own script) | 2ad00cb, r12 | missed |
| clock skew | <= 0.6 ns | 0.599 ns at ss with derates, SRAM clock pins counted (own script) | 2ad00cb, r12 | met |
| clock trunks | met3/met4, double width and spacing | rule on all 308 trunk nets; 47 um of met1 on one net, clknet_6_7__f_clk, more than 5 um from a pin (own script) | 2ad00cb, r12 | missed |
| reset crossing, scan chains | reset bypass only in test mode; 8 chains | crossings passed; every chain returns its pattern (own script) | 2ad00cb, sf7 and r12 | met |
| static IR drop | <= 2% a rail | 0.05% on VDD, 0.04% on VSS, fed over the 70 met5 pin shapes of each rail (SRAM power an estimate) | 2ad00cb, sf7 | met |
| DRC, LVS | clean | DRC clean on the merged GDS, LVS clean | 2ad00cb, sf7 | met |
| coverage, mutants | 90% lines and branches; mutants at the bars | passed; 4 survivors answered in *RTL freeze and runs r3 to r12* | cb58449, sf7 | met |

Figures from "own script" come from `make signoff-scripts` on the layout of the run named; the rest from the sign-off
command's report of the run named, excerpted in the run record *RTL freeze and runs r3 to r12* (section Sign-off runs).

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

`make signoff` rebuilds to GDS and runs the sign-off command and the project's own scripts (`make signoff-scripts`:
clock slew, skew and insertion, trunk report, scan flush, four-state reset simulation, utilization). The sign-off of
record was run as `signoff run signoff/jsc.toml -j 11 -D layout=<folder> --record` on a copy of the layout outputs
of `make gds`.

## Open items

- Die area: the bounding box is 24.2% over the 46% outline, because 40 to 70 um channels between the SRAMs overflow
  global routing (run f1); the cells fill 37.4% of the free core.
- Clock insertion delay at ss: 4.49 ns against 3.5 ns. The tree has nine to ten buffer levels across the 3 mm die,
  with the clock-gate copies one level above the leaves; no builder setting tried took it under 3.9 ns (*RTL freeze and runs r3 to r12*, Clock tree experiments).
- Clock trunks: `clknet_6_7__f_clk` carries 47 um of met1 along the west edge of `u_lane_1.u_macro_a`, left by the
  incremental route of the post-route useful-skew step; holding the trunk layers again before that route did not
  prevent it. The other 307 trunk nets keep to met3/met4 away from their pins.
- Clock skew at ss is 0.599 ns with derates, within the 0.6 ns limit by 1 ps.
- Slew inside the clock tree at ss: 47 pins over 0.40 ns in each mode, largest 0.584 ns. Tree nets whose pins lie on
  both sides of an SRAM route round it (1.2 to 1.7 mm for spans of 0.4 to 0.8 mm), since the tree builder places its
  buffers without regard to the macros.
- Setup at ss is met by 0.016 ns only, on paths from `sample_in_valid` across the die; two registers that capture
  it are clocked late on purpose by clock delay cells ahead of their leaf buffers (*RTL freeze and runs r3 to r12*, Port paths and useful
  skew).
- The SRAMs have a typical timing view only; sign-off scales it by the kit cells' slow-to-typical ratio (a derate
  over 2 at ss), so paths through the macros are estimates, as are their power and IR drop.
- Sign-off's equivalence compares the final netlist with scan held off (`scan_en` = 0); the chains are checked by the
  own scan flush.
- A SHEAR write during streaming pauses the sample input for up to 8 cycles (JSC interface, Sample streams).
- Mutants 10, 11, 22 and 26 survive; why no bench catches them is written in *RTL freeze and runs r3 to r12* (RTL changes and
  freeze).
