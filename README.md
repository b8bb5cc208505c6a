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

The base revision is **signed off**: `signoff run signoff/sfd.toml --record`
ended `SIGNOFF PASS sfd: 28 passed` on the layout built by `make finish` from
commit 21c6e5f, with the bench of commit a260400 (run record
[runs/005-grid-and-freeze.rst](runs/005-grid-and-freeze.rst), excerpt
[runs/excerpts/sfd.txt](runs/excerpts/sfd.txt), figures in
[runs/signoff.csv](runs/signoff.csv)). The ECO revision is signed off too:
`signoff run signoff/sfd_eco.toml --record` ended `SIGNOFF PASS sfd_eco: 29
passed` on the ECO of that layout (excerpt
[runs/excerpts/sfd_eco.txt](runs/excerpts/sfd_eco.txt)), with setup +16.7 ps
at SS and the 470 ps port budgets. `signoff/pending` is empty.
A release run, `signoff run signoff/sfd.toml --release` at commit 9e23b14, ended
`SIGNOFF PASS sfd: 29 passed`, its figures within 2% of the record (excerpt
[runs/excerpts/sfd_release.txt](runs/excerpts/sfd_release.txt)).

**RTL freeze** is declared at commit 21c6e5f. From here on an RTL change
needs a reason from a report, a review or a failing test, recorded in `runs/`.

The table gives the targets against those runs (`sfd`, `sfd_eco`) and the
project's own checks on the same layouts.

| Item | Target | Measured | Run |
|---|---|---|---|
| Clock `clk_core` | 943 ps | 943 ps | sfd |
| Setup slack, SS, func / shift | >= 0 | +35.0 / +706 ps | sfd |
| Hold slack, FF | >= 0 | +1.6 ps | sfd |
| Clock skew, clk_core / clk_pix | <= 80 ps | 40.5 / 15.9 ps | own check-skew |
| Synthesized cells | about 50,000 | 44,407 (`TRANSFORM_WIDTH` 16) | sfd |
| Placed cells with scan, tree and repair | | 52,946 | sfd |
| Die | 2:1 | 263.52 x 131.76 um | sfd |
| Static IR drop, VDD / VSS | <= 3% | 1.14% / 1.59% | sfd |
| Power at SS, workload | | 161.3 mW (139.1 mW memories) | sfd |
| Router and DRC violations | 0 | 0 / 0 | sfd |
| LVS, equivalence, crossings, gate-level runs | pass | pass | sfd |
| Cycles per tile | <= 2048 | 2048 | sfd |
| Bench runs | all pass | 12 of 12 | sfd |
| Line / branch coverage | >= 90% | 100% / 99.77% | sfd |
| Mutants caught, all / control | 26 of 30 / 14 of 20 | 30 / 18 | sfd |
| SLVT share of logic cells | <= 25% | 7.15% | own check-vt |
| ECO cells added or moved | <= 2% | 0.50% (265 added, 0 moved) | sfd_eco, own check-eco |
| ECO setup / hold slack | >= 0 | +16.7 / +1.6 ps | sfd_eco |

## 2. Open items and known weaknesses

- **Surviving mutants.** Two control mutants survive. Mutant 95 inverts
  `g2_req` in the tracker's second-request compare
  (`sfd_peak_tracker.sv:536`); it only stops two bins of a pair from sharing
  one mask read. Mutant 106 holds `accept` at 1 in the header load of queue
  slot 25 (`sfd_record_queue.sv:107`); that slot is free, or already copied
  to the output register, whenever its header follows the push inputs. By
  reading the RTL, and by probes over every bench run that saw no difference
  at the outputs, no legal input reaches either. This is not proved.
- **Uncovered branch.** The then arm of `sfd_detector.sv:206` is reached by
  no run.
- **Equivalence.** The `rtl` check proves all but 356 of 51,093 compare
  points and checks those over 20,000 random cycles; both equivalence checks
  compare with `scan_en` at 0, and not the scan outputs.
- **Hold margin.** Hold slack at FF is +1.6 ps in the signed-off run. A top
  that times the block flat may see a few picoseconds less.
- **Memory models.** The memories have typical timing views only, and their
  power is what Liberty and `power.macro_mw` state, so paths through them,
  power and drop are estimates.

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
| `signoff run signoff/sfd_eco.toml` | the whole sign-off of the ECO revision |
| `scripts/excerpt.sh LOG RUN_DIR TEXT` | a short excerpt of a sign-off run for `runs/excerpts/` |

Each stage writes a content stamp of its inputs and is redone only when one
of them changes. `build/` may be a link to a folder elsewhere.

## 4. Testing

The test command is `make ci`, which `.ci/run` calls after installing what it
needs. It runs the sign-off command's lock, design, bench, coverage and
mutants checks, the flow through placement with the floorplan check and its
failing case, the equivalence of the placed netlist, and the early sign-off
of the placed DEF, and ends with a line `N passed, M failed`.
