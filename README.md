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
north capture span. A 1.20 GHz speed grade, `sfd_fast`, has the same function,
outline and pins with its own RTL derivatives and layout. Since release 1.2
the grade's layout holds 77 clusters of spare cells and its shift mode times
`scan_en`. Release 1.3 added the grade's first metal-only change (level
`sfd_fast_eco`), which wires the threshold step's clamp flags into the status
record from three spare clusters. A 1.06 GHz tapeout revision with gated
memory wrappers, spare cells, a timed scan enable and recovered power is being
prepared as release 1.4.

![Layout of the routed base revision](doc/layout.png)

The documents in `doc/` are the specification (the 1.20 GHz grade in section
16), the interface and register map, the integration notes, the review cases
with their tests and the list of releases. The reference model is in
`model/`, the RTL in `rtl/` (the grade's derivatives in `rtl/fast/`), the
testbench in `tb/`, the constraints in `constraints/` and the layout scripts
in `flow/` and `eco/`. Every tool that the flow calls is listed, with its
version and the step it runs, in [tools/README.rst](tools/README.rst).

## 1. Status

<!-- release 1.4 status -->

The targets are compared below with the levels of release 1.3. The 1.06 GHz
base is measured by runs `ms1` and `rel1` of release 1.0, the 1.20 GHz grade
by the sign-off run `fast4r` and the project's own checks on the same layout
(run `fast4`), and the grade's metal-only change by the sign-off run `feco1r`
and the own checks on its layout (run `feco1`).

| Item | Target | 1.06 GHz base | Run | 1.20 GHz grade | Run | 1.20 GHz metal-only ECO | Run |
|---|---|---|---|---|---|---|---|
| Clock `clk_core` | 943 / 833 ps | 943 ps | ms1 | 833 ps | fast4r | 833 ps | feco1r |
| Setup slack at SS, func / shift | >= 0 | +35.00 / +706.7 ps | ms1 | +50.39 ps / +6188.1 ps | fast4r | +50.39 / +6187.0 ps; new paths +90.23 ps | feco1r; fast-eco-timing |
| Hold slack at FF, func / shift | >= 0 | +7.36 / +7.36 ps | ms1 | +6.95 ps / +6.95 ps | fast4r | +6.12 / +6.12 ps; new paths +15.56 ps | feco1r; fast-eco-timing |
| `scan_en` in shift, setup / hold | >= 0 | held at 1, not timed | | +6188.07 / +29.47 ps | fast4, make fast-timing | +6187.00 / +28.64 ps | feco1, make fast-eco-timing |
| Tracker update loop alone | >= 0 | not reported | | +80.8 ps | fast4, flow report | +80.8 ps | feco1, flow report |
| Flow's final timing against sign-off | | equal on the 5+5 worst ends | ms1, run 006 | equal worst setup and hold | fast4, make fast-timing | equal worst setup and hold | feco1, make fast-eco-timing |
| Clock skew, clk_core / clk_pix | <= 80 ps | 40.6 / 16.0 ps | ms1, own check-skew | 44.7 / 13.3 ps | fast4, own check-skew | 44.7 / 13.3 ps, tree unchanged | feco1, own check-skew |
| Synthesized cells | about 50,000 | 44,407 | ms1 | 49,990 | fast4r | 49,915 (patched RTL, not laid out) | feco1r |
| Placed cells with scan, tree and repair | | 55,148 | ms1 | 60,168 | fast4r | 60,168, none added or moved | feco1r (frozen) |
| Spare cells with their ties | | none | | 1,524 in 59 full and 18 partial clusters, 172.6 um2 | fast4, own check-spares | 16 used in 3 clusters, the rest free | feco1 |
| Hold buffers | | 7,360 | ms1 | 3,924 | fast4 | 3,924 | feco1 |
| Starting utilization | 52% (base) | 52.10% with scan | ms1, own check-floorplan | 54.95% with scan, in the base's core (56.70% placed, with the spares) | fast4, own check-floorplan | the grade's | |
| Die, 2:1 | 34,100 to 35,400 / 34,721 um2 | 263.52 x 131.76 um | ms1 (goals) | the same, pins and straps equal to the base's | fast4r (goals), own check-floorplan | the grade's, pins, pin order and outline unchanged | feco1r (frozen, goals) |
| Static IR drop, VDD / VSS | <= 3% | 1.14% / 1.59% | ms1 | 1.29% / 1.80% | fast4r | 1.29% / 1.80% | feco1r |
| Power at SS, workload | | 161.3 mW (139.1 mW memories) | ms1 | 186.1 mW (157.1 mW memories, 3.40 mW leakage) | fast4r | 186.1 mW (3.40 mW leakage) | feco1r |
| Router and DRC violations | 0 | 0 / 0 | ms1 | 0 / 0 | fast4r | 0 / 0 | feco1r |
| LVS, equivalence, crossings, gate-level runs | pass | pass | ms1 | pass | fast4r | pass | feco1r |
| Cycles per tile | <= 2048 | 2048 | ms1 | 2048 | fast4r | 2048 | feco1r |
| Bench runs | all pass | 12 of 12 | ms1 | 12 of 12 at 0.833 ns | fast4r | 12 of 12, patched bench | feco1r |
| Line / branch coverage | >= 90% | 100% / 100% (433 of 433) | rel1 | 100% / 100% | fast4r | 100% / 100% | feco1r |
| Mutants caught, all / control | 85% / 70% | 100% / 90% | ms1 | 100% / 90% | fast4r | 100% / 90% | feco1r |
| SLVT share of logic cells | <= 25% | 6.87% | ms1, own check-vt | 0.68% | fast4, own check-vt | 0.68% | feco1, own check-vt |
| Views against the layouts | 5 ps | within 1.0 ps, pins equal | ms1, own check-views | within 1.0 ps, pins equal to the DEF and the base | fast4, own check-views | within 0.4 ps, LEF equal to the grade's | feco1, own check-views-eco |
| ECO cells added or moved | <= 2% | 0.47% (262 added, 0 moved) | ms1 (ECO), own check-eco | no ECO of the grade | | 0 added, 0 moved, 0 resized; 27 nets rerouted | feco1r (frozen) |
| ECO setup / hold slack | >= 0 | +14.93 / +7.43 ps | ms1 (ECO) | | | +50.39 / +6.12 ps | feco1r |

**Release 1.3 is signed off at commit 0285143.** In a fresh clone of that
commit, `make signoff SIGNOFF_FLAGS=--release` (run `rel13`) passed all 52
steps with `SIGNOFF PASS sfd: 29 passed`, `SIGNOFF PASS sfd_eco: 30 passed`,
`SIGNOFF PASS sfd_fast: 29 passed` and
`SIGNOFF PASS sfd_fast_eco: 30 passed`, and `.ci/run` (run `ci13b`) ended
`14 passed, 0 failed` (record
[runs/019-release-1.3.rst](runs/019-release-1.3.rst)). `signoff/pending` was
empty on that commit.

Releases 1.0 to 1.3, with their commits, runs and records, are listed in
[doc/releases.rst](doc/releases.rst).

## 2. Open items and known weaknesses

- **Surviving mutants.** Two control mutants survive. Both change only state
  inside the design, which the bench may not look at (the design check fails
  any hierarchical reference or bind in the bench), so no bench run can catch
  them. Mutant 95 inverts `g2_req` in the tracker's second-request compare
  (`sfd_peak_tracker.sv:536`), so the second bin of each conjugate pair reads
  its mask word again instead of sharing the first read. The word is the same
  and no write comes between the two reads, because every mask rewrite starts
  at a fixed point of the tile period and ends within 20 cycles, in cycles
  without gain requests. Bench runs of an instrumented copy of the tracker
  with this mutant saw no mask write in a request cycle and no change at the
  outputs, but this is not proved. Mutant 106 holds `accept` at 1 in the
  header load of queue slot 25 (`sfd_record_queue.sv:107`), so the slot's
  header follows the push inputs while the write pointer waits there. A
  k-induction proof of an annotated copy of the queue alone, for any inputs
  after a reset with `scan_en` low, showed that the slot is then free or its
  record already in the output register, so the changed header never reaches
  `defect_data`. That proof was run outside the repository and is not kept or
  rerun here. The 1.20 GHz grade's draw has the same two survivors, 94
  (`g2_req`, `rtl/fast/sfd_peak_tracker.sv:623`) and 104 (`accept`,
  `rtl/fast/sfd_record_queue.sv:121`), in logic that its derivatives did not
  change. The grade's tracker unit bench
  (`tests/unit/sfd_fast_peak_tracker_tb.sv`, which may look inside the
  tracker) fails on mutant 94, but the sign-off counts only the top-level
  bench.
- **Equivalence.** The `rtl` check proves all but 357 of 51,093 compare
  points of the 1.06 GHz netlist. They are the upper bits of the product
  registers, which synthesis builds in radix-4 digits that the check's
  reference does not share, and they pass 64 random runs of 20,000 cycles
  (run 007). In the 1.20 GHz grade, whose products are summed from nibble
  partial products, 10 of 55,293 points rest on random runs (the mask
  multiply's `masked_re_q` and `masked_im_q` bits). The project's own proof
  of the synthesized and placed netlists against the RTL passes from reset
  with every output and memory pin compared, but pairs no registers. All
  checks compare with `scan_en` at 0 and leave out the scan outputs.
- **Output slack for a top.** The flat timing credits the clock path that an
  output's register shares with the budgets' reference register inside the
  block, and a top gets no such credit. On the capture outputs it reaches
  19.8 ps at SS in the ECO revision (integration notes, section 3.1).
- **Hold margin.** Hold slack at FF is +7.36 ps in the base, +7.43 ps in the
  ECO, +6.95 ps in the 1.20 GHz grade and +6.12 ps in its metal-only change.
  A top that times the block flat may see a few picoseconds less.
- **The scan enable in shift.** The 1.06 GHz base and ECO keep their released
  shift constraints, which hold `scan_en` at 1, so its transition is timed in
  no sign-off mode there. Only the 1.20 GHz grade times it, under one test
  clock, as the flow's own exception in `constraints/func_fast.sdc` assumes
  (specification section 16.6).
- **Spare cells.** The 20 um rule over rows that the memories cut into
  channels and strips takes 59 full and 18 partial clusters, 2.5% of the
  placed cells and 1.6% of the cell area, against the 1% first planned. A
  spare at 20 um costs about 16 ps behind a 2x driver and up to 31 ps behind
  a 1x driver. Spares stand in the north strip, which keeps M4 and M6 tracks
  for the capture bus move but no sites (specification section 16.7).
  Release 1.3 wired the first change from three clusters (16 cells), and 74
  clusters are untouched.
- **Masks of the metal-only change.** Each changed net is routed whole after
  its old wires are removed, so M4 to M6 and V3 to V5 change with M2, M3, V1
  and V2, although the new connections alone would fit on the lower layers.
  Keeping the loaded nets' old wiring and routing only the new branches was
  not tried. The router is limited to M2 to M6 there, so V6 and M7 stay as
  released.
- **Clamp flags in the bench.** The directed tiles reach every flag case, but
  the two random runs happen to reach no clamp. The core reset case asserts
  the reset at the last edge that still holds the status record back, and
  from the ports the bench cannot tell whether the record had already entered
  the queue. The testbench's README describes the locked bench. The patched
  bench's new cases are listed in run 018 and in the patch.
- **The grade's SLVT.** SLVT is chosen by query on paths with less than 20 ps
  of setup slack, up to the flow's 20% ceiling (specification section 16.5),
  and the repairs may size such a cell back to LVT. Release 1.1's grade
  layout ended at 0.73% (run `fast2`) and release 1.2's at 0.68% (run
  `fast4`).
- **Repeated RTL.** Each file in `rtl/fast/` repeats most lines of the 1.0
  file that it replaces, since the 1.0 files are frozen, and the grade's
  tracker unit bench repeats most of the 1.0 one. A change to a shared line
  must be made in both.
- **Router's figures.** The router's own extraction and its reports
  (`final_summary.txt`) read clock nets 5 to 8% lighter than sign-off, so
  they are not the flow's final timing. `make timing` is.
- **Memory models.** The memories have typical timing views only, and their
  power is what Liberty and `power.macro_mw` state, so paths through them,
  power and drop are estimates.

## 3. Building

The project needs the synthesis, layout, simulation and equivalence tools of
[tools/README.rst](tools/README.rst), OpenROAD for the extraction, the final
timing and the picture, KLayout for the GDS merge, Verilator, and the
sign-off command `signoff`. Only its `SIGNOFF PASS` signs a level off. The
commands are listed below.

| Command | Result |
|---|---|
| `make signoff` | every level from a clean build (the 1.06 GHz base and ECO, checked byte for byte against release 1.0, the 1.20 GHz grade, checked against release 1.2, and its metal-only change), their own checks, and the four sign-off runs (about two and a half hours) |
| `make finish` | synthesis to GDS and `doc/layout.png` in `build/sfd/` (about 5 minutes on 8 threads) |
| `make timing` | the final timing of each mode and corner, as sign-off times it |
| `make eco check-eco` | the ECO revision in `build/eco/` and its own limits |
| `make views check-views` | GDS, LEF, netlist, SDC, and Liberty and SPEF per corner, checked against the layouts |
| `make integration-tables` | the measured tables of the integration notes |
| `make checks checks-fail` | scan shift, four-state, skew and Vt checks, and each on its bad case |
| `make equiv` | the placed netlist against the RTL |
| `signoff run signoff/sfd.toml` | the whole sign-off of the base revision |
| `signoff run signoff/sfd_eco.toml` | the whole sign-off of the ECO revision |
| `make fast-TARGET` | `TARGET` for the 1.20 GHz grade, in `build/sfd_fast/` (`fast-finish`, `fast-timing`, `fast-views`, `fast-check-views`, `fast-check-floorplan`, `fast-checks`...) |
| `signoff run signoff/sfd_fast.toml` | the whole sign-off of the 1.20 GHz grade |
| `make fast-check-spares-placed`, `fast-check-spares`, `fast-check-spares-fails` | the grade's spare clusters on the placed DEF, on the final DEF against the placed one, and on a bad case |
| `make check-frozen` | the rebuilt 1.06 GHz layouts against release 1.0's hashes, and the grade's against release 1.2's |
| `make fast-eco` | the grade's metal-only change in `build/sfd_fast_eco/`: patched sources, spares wired, changed nets routed, GDS and `doc/spares_fast_eco.png` |
| `make fast-eco-synth`, `fast-eco-timing`, `fast-eco-equiv` | the patched RTL synthesized for equivalence and gate simulation, the change's final timing with the worst path through each changed net, and the own equivalence run |
| `make fast-eco-check-masks`, `fast-eco-check-masks-fails` | the changed GDS against release 1.2's, layer by layer, and the bad case |
| `make fast-check-views-eco`, `fast-check-views-eco-fails` | the change's views against its layout and its abstract against the grade's, and the bad cases |
| `signoff run signoff/sfd_fast_eco.toml` | the whole sign-off of the metal-only change |
| `make timing-at-fast` | the base layout timed at 0.833 ns, with its failing ends by unit |
| `scripts/excerpt.sh LOG RUN_DIR TEXT` | a short excerpt of a sign-off run, with its worst paths, for `runs/excerpts/` |

Each stage writes a content stamp of its inputs and is redone only when one
of them changes. `build/` may be a link to a folder elsewhere.

`make signoff` prints one line a step with its verdict and ends with a
summary line that names each level's flags. It exits non-zero if any step
fails or cannot run. It passes `SIGNOFF_FLAGS` (such as `--record` or
`--release`) to every sign-off run, and `FAST_SIGNOFF_FLAGS`, where set,
replaces them for the 1.20 GHz grade and its metal-only change. The design is
signed off when one such run, from a clean checkout, passes.

## 4. Testing

The test command is `make ci`, which `.ci/run` calls after installing what it
needs. For the 1.06 GHz base and then the 1.20 GHz grade it runs the sign-off
command's lock, design, bench, coverage and mutants checks, the flow through
placement with the floorplan check and its failing case, the equivalence of
the placed netlist and the early sign-off of the placed DEF. The grade's flow
first builds the base to its abstract, whose outline and pins it takes, and
adds the spare check on the placed DEF with its bad case. For the grade's
metal-only change it runs the same function checks on the patched sources
and the early sign-off of the synthesized patch, since CI lays out no change.
It ends with a line `N passed, M failed`. On the release 1.3 changes
`.ci/run` ended `14 passed, 0 failed` in about 18 minutes (run `ci13a`, on
commit 7307b7c, before the documents).
