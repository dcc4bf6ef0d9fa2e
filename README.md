# Morava-JSC

JSC is the sampling-jitter and shear corrector of an FTIR sounder processor. It resamples 48 detector channels onto
the nominal path-difference grid by cubic Lagrange interpolation, at positions from a timing-error model of eight
scan harmonics and a per-channel shear term, and refines the harmonic coefficients once a scan from the ghost bins that
the spectral block returns. It is one flat level, `jsc`, in sky130 (sky130hd cells and eight of the kit's SRAM
macros) at 83.3 MHz, closed to a long-life grade with an end-of-life derate in every setup check.

![routed layout, run r2](runs/r2_routed.png)

The block is not signed off. It has been routed to GDS (run r2, commit d9600a5), and the whole sign-off run on it
(sf2) ended in SIGNOFF OPEN: every failing item is on the pending list. Every miss stands in `signoff/pending` with its figure and cause.

## Targets

| Target | Requirement | Measured | Commit, run | State |
|---|---|---|---|---|
| core clock at ss_100C_1v60, OCV and 6% aging | 12.0 ns | WNS -0.113 ns, 69 endpoints (sample_in_valid fanout) | d9600a5, sf2 | missed |
| hold at ff_n40C_1v95 | >= 0 | +0.111 ns | d9600a5, sf2 | met |
| register clock, scan shift | 50 ns, 40 ns | both modes timed, shift setup met | d9600a5, sf2 | met |
| latency without contention | <= 13 cycles | 13, asserted on every beat in every bench run | d9600a5, sf2 bench | met |
| throughput | >= 990 samples a lane per 1000 cycles | 1000 | d9600a5, sf2 `test=workload` | met |
| cells | 37,000 planned | 49,289 at synthesis, 63,258 placed with scan, tree and repair | d9600a5, r2 | size corrected |
| outline | L, 1.6:1, 46% of free core | 2,999.2 x 1,876.8 um, box 24.2% over the 46% outline | 37bb8fd, f1 | missed |
| pins | by side | all 341 signal pins on their sides | f082971, p2 | met |
| layers | signals met1 to met4, grid met4 and met5 | as set; sign-off routing check passed | d9600a5, sf2 | met |
| max transition | 0.75 ns data, 0.40 ns clock | 14 data pins over at ss (worst 0.957 ns); 26 clock-tree pins over at ss (worst 0.440 ns, own script) | d9600a5, sf2 and r2 | missed |
| clock insertion, skew | <= 3.5 ns, <= 0.6 ns | 4.00 ns and 0.50 ns at ss with derates, SRAM pins counted (own script) | d9600a5, r2 | insertion missed |
| clock-pin slew at typical | <= 150 ps | 158.2 ps at 76 of 10,930 pins | d9600a5, sf2 | missed |
| clock trunks | met3/met4, double width and spacing | rule on all 358 trunk nets, 111 with met1/met2 wiring away from pins (own script) | d9600a5, r2 | missed |
| static IR drop | <= 2% a rail | below 0.1% fed over the met5 pins (SRAM power an estimate) | d9600a5, sf2 | met |
| DRC, LVS | clean | LVS clean; 17 npc.2 DRC markers | d9600a5, sf2 | DRC missed |

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module a file, top `jsc` |
| `tb/`, `tests/` | self-checking testbench, case generator and generated cases |
| `model/` | bit-exact reference model and its tests |
| `constraints/` | SDC for each mode, flow SDC, derate and transition scripts |
| `flow/`, `scripts/` | floorplan, power grid, scan, placement and check scripts |
| `tools/` | everything that names the team's tools, with their versions (see `tools/README.rst`) |
| `signoff/` | sign-off configuration and the locked limits |
| `doc/` | specification, interface, design review |
| `runs/` | run table, run records and the layout picture |

## Building and testing

The project needs the installed sky130A PDK, OpenROAD, Verilator, Yosys, KLayout, the team's synthesis, layout,
simulation and equivalence tools listed in `tools/README.rst`, and the `signoff` command, which is the project's
sign-off.

The test command, which CI runs, is:

```
bash .ci/run
```

It runs `signoff run signoff/jsc.toml --only lock,design,bench,mutants`, the flow through global placement with its checks,
the equivalence of the synthesized and the placed netlist with the RTL, `signoff run --early` on the placed DEF, the
floorplan and scan target check, and the model's tests. `make dplace` builds to detailed placement in `build/`, and
`make picture` draws the placed layout.

## Open items

- The misses in the table above, each listed in `signoff/pending` with its cause: setup on the sample-input valid
  path, data and clock slew, clock insertion delay and skew at ss, clock-pin slew at typical, trunk wiring off
  met3/met4, unbuffered register-port inputs, the reset crossing, npc.2 DRC markers and the die area.
- The die area misses the 46% target by 24% of the bounding box, because 40 to 70 um channels overflow global routing
  (run f1).
- A SHEAR write during streaming pauses the sample input for up to 8 cycles (JSC interface, Sample streams).
- RTL freeze is not declared.

`make signoff` rebuilds to GDS and runs the sign-off command and the project's own scripts (`make signoff-scripts`:
clock slew, skew and insertion, trunk report, scan flush, four-state reset simulation, utilization).
