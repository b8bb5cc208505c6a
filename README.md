<!-- ==================================================================
     README.md : the SFD channel's implementation repository
     ================================================================== -->

# JIRD-SFD

JIRD-SFD is one detector channel of a dark-field wafer inspection ASIC. It
takes 32x32 pixel tiles from the sensor stream, removes the wafer's periodic
pattern in the Fourier domain with a learned notch mask, transforms the rest
back, and clusters what stands above the threshold into defect records. The
block is built flat in ASAP7 for 1.06 GHz at SS (0.63 V, 100 C), with about
44,000 logic cells and 20 memories, and takes one top-level ECO that moves the
north capture span.

![Layout of the routed base revision](doc/layout.png)

The documents are in `doc/`: the specification (`specification.rst`), the
interface and register map (`interface.rst`), the integration notes
(`integration.rst`) and the review cases with their tests
(`design_review.rst`). The reference model is in `model/`, the RTL in `rtl/`,
the testbench in `tb/`, the constraints in `constraints/` and the layout
scripts in `flow/` and `eco/`. Every tool that the flow calls, with its
version and the step it runs, is listed in [tools/README.rst](tools/README.rst).

## 1. Status

The design is **not signed off**. Only a `SIGNOFF PASS` of the sign-off
command counts, and the open items below stand in `signoff/pending` with
their figures. RTL freeze has not been declared.

The table gives the targets against the last measured results. Layout
figures come from the sign-off run `layout1` on the layout built by
`make finish` from commit 2873327 (all checks except lock, design, bench,
coverage and mutants). Function figures come from the sign-off run
`function` (lock, design, bench, coverage and mutants) at commit 2d2cabc.

| Item | Target | Measured | Run |
|---|---|---|---|
| Clock `clk_core` | 943 ps | 943 ps | layout1 |
| Setup slack, SS, func | >= 0 | +36.1 ps | layout1 |
| Hold slack, FF | >= 0 | +3.0 ps | layout1 |
| Clock skew, clk_core / clk_pix | <= 80 ps | 41.2 / 14.4 ps | own check-skew, ECO build |
| Synthesized cells | about 50,000 | 44,345 (`TRANSFORM_WIDTH` 16) | layout1 |
| Placed cells with scan, tree and repair | | 54,055 | layout1 |
| Die | 2:1 | 263.52 x 131.76 um | layout1 |
| Static IR drop, VDD / VSS | <= 3% | **7.11% / 3.52%** | layout1 |
| Power at SS, workload | | 161.2 mW (139.1 mW memories) | layout1 |
| Router and DRC violations | 0 | 0 / 0 | layout1 |
| LVS, equivalence, crossings, gate-level runs | pass | pass | layout1 |
| Cycles per tile | <= 2048 | 2048 | function |
| Bench runs | all pass | 12 of 12 | function |
| Line / branch coverage | >= 90% | 100% / 99.5% | function |
| Mutants caught, all / control | 26 of 30 / 14 of 20 | 28 / 17 | function |
| ECO cells added or moved | <= 2% | 0.53% (285 added) | own check-eco |

## 2. Open items

- **Static IR drop.** The record queue's register file sits in the north-east
  corner, east of the last M7 supply strap, and its supply current reaches
  it through the M6 straps and two M5 straps of its macro grid. A denser
  macro grid was tried and stopped in the power grid stage; the grid near
  that corner is still to be strengthened.
- **Surviving mutants.** The bars are met, and five drawn mutants still
  survive: the saturation constant of the fourth butterfly stage
  (`sfd_fft_butterfly.sv:37`, whose saturating branch no run reaches), bit 1
  of the mask memory's read data (`sfd_sram_256x32.sv:57`), the tracker's
  second-request compare (`sfd_peak_tracker.sv:536`), the FIFO read-side
  reset (`sfd_reset_ctrl.sv:67`) and the header load of queue slot 25
  (`sfd_record_queue.sv:107`). Each needs a better test.
- **Uncovered branches.** `sfd_detector.sv:206` and `sfd_fft_butterfly.sv:37`
  (the then arms) are not reached by any run.
- **ECO sign-off.** `signoff/sfd_eco.toml` has not been run on the ECO
  layout. The ECO's own check passes.
- **Hand-off views.** `make views` is written and has not been run on this
  layout.

## 3. Building

The tools that the project needs are the synthesis, layout, simulation and
equivalence tools of [tools/README.rst](tools/README.rst), OpenROAD for the
picture, KLayout for the GDS merge, Verilator, and the sign-off command
`signoff`, which judges the result.

| Command | Result |
|---|---|
| `make finish` | synthesis to GDS and `doc/layout.png` in `build/sfd/` (about 5 minutes on 8 threads) |
| `make eco check-eco` | the ECO revision in `build/eco/` and its own limits |
| `make views` | GDS, LEF, netlist, SDC, and Liberty and SPEF per corner |
| `make checks checks-fail` | scan shift, four-state, skew and Vt checks, and each on its bad case |
| `make equiv` | the placed netlist against the RTL |
| `signoff run signoff/sfd.toml` | the whole sign-off of the base revision |

Each stage writes a content stamp of its inputs and is redone only when one
of them changes. `build/` may be a link to a folder elsewhere.

## 4. Testing

The test command is `make ci`, which `.ci/run` calls after installing what it
needs. It runs the sign-off command's lock, design, bench, coverage and
mutants checks, the flow through placement with the floorplan check and its
failing case, the equivalence of the placed netlist, and the early sign-off
of the placed DEF, and ends with a line `N passed, M failed`.
