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

**Release 1.0 is signed off at commit 551579e.** On that commit, in a fresh
clone, `make signoff SIGNOFF_FLAGS=--release` (run `rel1`) passed all 20
steps in 1 h 08 min with `SIGNOFF PASS sfd: 29 passed` and `SIGNOFF PASS
sfd_eco: 30 passed`, each with its figures within 2% of the record, and
`.ci/run` ended `5 passed, 0 failed` (record
[runs/009-release-1.0.rst](runs/009-release-1.0.rst), excerpts
[runs/excerpts/rel1-sfd.txt](runs/excerpts/rel1-sfd.txt) and
[runs/excerpts/rel1-sfd_eco.txt](runs/excerpts/rel1-sfd_eco.txt)).
What stays open is listed in section 2.

Both revisions are **signed off** by `make signoff`. Run `ms1`, in a fresh
clone of commit 2894e37 with an empty `build/`, rebuilt both revisions,
passed all 20 steps (the project's own checks with their bad cases, and
`SIGNOFF PASS sfd: 27 passed` and `SIGNOFF PASS sfd_eco: 28 passed`) in 1 h
08 min, and wrote [runs/signoff.csv](runs/signoff.csv) (record
[runs/008-make-signoff.rst](runs/008-make-signoff.rst), excerpts
[runs/excerpts/ms1-sfd.txt](runs/excerpts/ms1-sfd.txt) and
[runs/excerpts/ms1-sfd_eco.txt](runs/excerpts/ms1-sfd_eco.txt)). Its layouts are
byte for byte those of runs `sfd-trm` and `eco-trm` (commit 95b543c), whose
hold repair on sign-off's parasitics is recorded in
[runs/006-hold-correlation.rst](runs/006-hold-correlation.rst).
[runs/runs.rst](runs/runs.rst) lists every run. `signoff/pending` is empty.

**RTL freeze** is declared at commit 21c6e5f. From here on an RTL change
needs a reason from a report, a review or a failing test, recorded in `runs/`.

The clock is limited by the column engine's twiddle products
(`u_column.u_fft.u_twiddle.re_product_2`, about 20 cells deep) at +35.0 ps in
the base. In the ECO revision the defect stream's `defect_ready` into the
record queue's clock gates comes first, at +14.9 ps under the 470 ps budget.
A faster speed grade or the next ECO starts from these paths.

The table gives the targets against run `ms1`, the sign-off figures and the
project's own checks of the same `make signoff`. Run `rel1` rebuilt the same
layouts byte for byte and gave the same figures, with the coverage shown.

| Item | Target | Measured | Run |
|---|---|---|---|
| Clock `clk_core` | 943 ps | 943 ps | ms1 |
| Setup slack at SS, func / shift | >= 0 | +35.00 / +706.7 ps | ms1 |
| Hold slack at FF, func / shift | >= 0 | +7.36 / +7.36 ps | ms1 |
| Flow's final timing against sign-off | | equal on the 5+5 worst ends | ms1 final-timing, run 006 |
| Clock skew, clk_core / clk_pix | <= 80 ps | 40.6 / 16.0 ps | ms1, own check-skew |
| Synthesized cells | about 50,000 | 44,407 (`TRANSFORM_WIDTH` 16) | ms1 |
| Placed cells with scan, tree and repair | | 55,148 | ms1 |
| Starting utilization | 52% | 52.10% with scan | ms1, own check-floorplan |
| Die, 2:1 | 34,100 to 35,400 um2 | 263.52 x 131.76 um, 34,721 um2 | ms1 (goals) |
| Static IR drop, VDD / VSS | <= 3% | 1.14% / 1.59% | ms1 |
| Power at SS, workload | | 161.3 mW (139.1 mW memories) | ms1 |
| Router and DRC violations | 0 | 0 / 0 | ms1 |
| LVS, equivalence, crossings, gate-level runs | pass | pass | ms1 |
| Cycles per tile | <= 2048 | 2048 | ms1 |
| Bench runs | all pass | 12 of 12 | ms1 |
| Line / branch coverage | >= 90% | 100% / 100% (433 of 433 branches) | rel1 |
| Mutants caught, all / control | 85% / 70% | 100% / 90% | ms1 |
| SLVT share of logic cells | <= 25% | 6.87% | ms1, own check-vt |
| ECO cells added or moved | <= 2% | 0.47% (262 added, 0 moved) | ms1 (ECO), own check-eco |
| ECO setup / hold slack | >= 0 (setup >= +10 ps asked) | +14.93 / +7.43 ps | ms1 (ECO) |
| Views against the layouts | 5 ps | within 1.0 ps, pins equal | ms1, own check-views |

## 2. Open items and known weaknesses

- **Surviving mutants.** Two control mutants survive. Both change only
  state inside the design, and the bench may not look inside it (the design
  check fails any hierarchical reference or bind in the bench), so no bench
  run can catch them. Mutant 95 inverts `g2_req` in the tracker's
  second-request compare (`sfd_peak_tracker.sv:536`). The second bin of each
  conjugate pair then reads its mask word again instead of sharing the first
  read. The word is the same and no write comes between the two reads,
  because every mask rewrite starts at a fixed point of the tile period and
  ends within 20 cycles, in cycles without gain requests. Bench runs of an
  instrumented copy of the tracker with this mutant saw no mask write in a
  request cycle and no change at the outputs. This is not proved. Mutant 106
  holds `accept` at 1 in the header load of queue slot 25
  (`sfd_record_queue.sv:107`), so the slot's header follows the push inputs
  while the write pointer waits there. A k-induction proof of an annotated
  copy of the queue alone, for any inputs after a reset with `scan_en` low,
  showed that the slot is then free or its record already in the output
  register, so the changed header never reaches `defect_data`. That proof was
  run outside the repository and is not kept or rerun here.
- **Equivalence.** The `rtl` check proves all but 357 of 51,093 compare
  points. They are the upper bits of the product registers, which synthesis
  builds in radix-4 digits that the check's reference does not share, and
  they pass 64 random runs of 20,000 cycles (run 007). The project's own
  proof of the synthesized and placed netlists against the RTL passes from
  reset with every output and memory pin compared, but does not pair
  registers. All checks compare with `scan_en` at 0, and not the scan
  outputs.
- **Output slack for a top.** The flat timing credits the clock path that an
  output's register shares with the budgets' reference register inside the
  block. A top gets no such credit. On the capture outputs it reaches
  19.8 ps at SS in the ECO revision (`doc/integration.rst`, section 3.1).
- **Hold margin.** Hold slack at FF is +7.36 ps in the base and +7.43 ps in
  the ECO. A top that times the block flat may see a few picoseconds less.
- **Router's figures.** The router's own extraction and the reports that it
  writes (`final_summary.txt`) read clock nets 5 to 8% lighter than sign-off,
  so they are not the flow's final timing; `make timing` is.
- **Memory models.** The memories have typical timing views only, and their
  power is what Liberty and `power.macro_mw` state, so paths through them,
  power and drop are estimates.

## 3. Building

The tools that the project needs are the synthesis, layout, simulation and
equivalence tools of [tools/README.rst](tools/README.rst), OpenROAD for the
extraction, the final timing and the picture, KLayout for the GDS merge,
Verilator, and the sign-off command `signoff`, which judges the result.
Only its `SIGNOFF PASS` signs a level off.

| Command | Result |
|---|---|
| `make signoff` | both revisions from a clean build, their own checks, and both sign-off runs (about 80 minutes) |
| `make finish` | synthesis to GDS and `doc/layout.png` in `build/sfd/` (about 5 minutes on 8 threads) |
| `make timing` | the final timing of each mode and corner, as sign-off times it |
| `make eco check-eco` | the ECO revision in `build/eco/` and its own limits |
| `make views check-views` | GDS, LEF, netlist, SDC, and Liberty and SPEF per corner, checked against the layouts |
| `make integration-tables` | the measured tables of the integration notes |
| `make checks checks-fail` | scan shift, four-state, skew and Vt checks, and each on its bad case |
| `make equiv` | the placed netlist against the RTL |
| `signoff run signoff/sfd.toml` | the whole sign-off of the base revision |
| `signoff run signoff/sfd_eco.toml` | the whole sign-off of the ECO revision |
| `scripts/excerpt.sh LOG RUN_DIR TEXT` | a short excerpt of a sign-off run, with its worst paths, for `runs/excerpts/` |

Each stage writes a content stamp of its inputs and is redone only when one
of them changes. `build/` may be a link to a folder elsewhere.

`make signoff` prints one line a step with its verdict and ends with a
summary line. It exits non-zero if any step fails or cannot run, and passes
`SIGNOFF_FLAGS` (such as `--record` or `--release`) to both sign-off runs.
The design is signed off when one such run, from a clean checkout, passes.

## 4. Testing

The test command is `make ci`, which `.ci/run` calls after installing what it
needs. It runs the sign-off command's lock, design, bench, coverage and
mutants checks, the flow through placement with the floorplan check and its
failing case, the equivalence of the placed netlist, and the early sign-off
of the placed DEF, and ends with a line `N passed, M failed`.
