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
record from three spare clusters. Release 1.4 made the 1.06 GHz base and ECO
the tapeout revision, with gated memory wrappers, spare cells, a timed scan
enable and recovered power. The square derivative `sfd_sq` lays out the
tapeout base's netlist in a 1:1 outline for a second chip's square slot,
with its own floorplan, pins, grid, clock tree, chains and spares, and is
released as 1.5. The wide strip derivative `sfd_wide` and its ECO
revision `sfd_wide_eco` (release 1.6) hold the tapeout base's strip buffer
in four 256x128 memories instead of eight 256x64, so the channel holds 16
memories, in release 1.0's die and on its pins.

![Layout of the routed base revision](doc/layout.png)

![Layout of the square derivative](doc/layout_sq.png)

![Layout of the wide strip derivative](doc/layout_wide.png)

The documents in `doc/` are the specification (the 1.20 GHz grade in section
16), the interface and register map, the integration notes, the review cases
with their tests and the list of releases. The reference model is in
`model/`, the RTL in `rtl/` (the grade's derivatives in `rtl/fast/`), the
testbench in `tb/`, the constraints in `constraints/` and the layout scripts
in `flow/` and `eco/`. Every tool that the flow calls is listed, with its
version and the step it runs, in [tools/README.rst](tools/README.rst).

## 1. Status

**Release 1.6 is signed off at commit 7508b0f.** It adds the wide strip
derivative and its ECO revision. Their RTL changes only the strip
buffer, behind the define `SFD_WIDE_STRIP` of `design_wide.json`:
the even beat of a pair is staged and written with the odd one, and an
odd read returns the upper half of the word that the even read fetched
(specification section 19). The four memories stand in one row along
the south edge, 51 sites in from the west edge so that the west pins
keep room to leave M4. The layout repairs to the ECO revision's 470 ps
budgets, which leaves `defect_ready` at +33.1 ps in the ECO against
+8.70 ps in the tapeout ECO. `signoff run --record` ended `SIGNOFF PASS
sfd_wide: 28 passed` (run `wide3r`) and `SIGNOFF PASS sfd_wide_eco: 29
passed` (run `weco3r`), with the block at 144.23 and 144.67 mW against
150.0 mW and the cells at 17.11 and 17.55 mW (run 024). In a fresh clone
of the release commit, `make signoff SIGNOFF_FLAGS=--release` (run
`rel16`) passed all 112 steps in 3 h 35 min with every level SIGNOFF
PASS, releases 1.0, 1.2, 1.4 and 1.5 and the derivative's own layouts
rebuilt byte for byte, and `.ci/run` ended `28 passed, 0 failed` (run
`ci16b`; alone, on the same code, run `ci16a` took 19 min 17 s). The record is
[runs/025-release-1.6.rst](runs/025-release-1.6.rst). `signoff/pending`
is empty.

Release 1.5, at commit b85a1d9, added the square
derivative `sfd_sq`, the tapeout base's netlist, byte for byte, in a square die of 185.49 um
a side at 52.07% of the core (specification section 18). Its strip
memories stand in two stacked columns by the west corners, the capture
span runs memory-free over the full height, and the transposes, tracker
and mask stand on the east side. Each clock gate stands at the centre of
its registers and the tree clusters at most 15 sinks within 30 um, which
took the skew by the own check from 66.2 ps in the tapeout base to
49.5 ps and the hold buffers from 5,391 to 5,058 (run 022).
`signoff run signoff/sfd_sq.toml --record` (run `sq2r`) ended `SIGNOFF
PASS sfd_sq: 28 passed`, with the cells' power at 17.23 mW against
18.48 mW and the block at 156.28 mW against 158.0 mW. In a fresh clone
of the release commit, `make signoff SIGNOFF_FLAGS=--release` (run
`rel15`) passed all 82 steps with every level SIGNOFF PASS, releases
1.0, 1.2 and 1.4 rebuilt byte for byte, and `.ci/run` (run `ci15b`)
ended `21 passed, 0 failed` in 15 min 41 s (record
[runs/023-release-1.5.rst](runs/023-release-1.5.rst)). `signoff/pending`
is empty.

Release 1.4, at commit 911b935, made the 1.06 GHz base and ECO
revisions the tapeout revision (specification section 17):
gated memory wrappers, 75 spare clusters, chains ordered by clock net,
`scan_en` timed in shift and a threshold stage for leakage, in release
1.0's die and on its pins. The cells' power is 17.23 and 17.67 mW against
targets of 18.48 and 18.84 mW, and the block draws 156.3 and 156.7 mW
against 158.0 mW (run 020). In a fresh clone of that commit, `make signoff
SIGNOFF_FLAGS=--release` (run `rel14b`) passed all 62 steps with
`SIGNOFF PASS sfd: 29 passed`, `SIGNOFF PASS sfd_eco: 30 passed`,
`SIGNOFF PASS sfd_fast: 29 passed` and `SIGNOFF PASS sfd_fast_eco: 30
passed`, and `.ci/run` (run `ci14b`) ended `16 passed, 0 failed` (record
[runs/021-release-1.4.rst](runs/021-release-1.4.rst)).

The targets are compared below with the levels of release 1.4. The 1.06 GHz
tapeout base is measured by the sign-off run `tape2r` and the project's own
checks on the same layout (run `tape2`), its ECO by `teco2r` and `teco2`,
the 1.20 GHz grade by the sign-off run `fast4r` and the own checks on its
layout (run `fast4`), and the grade's metal-only change by `feco1r` and
`feco1`. Release 1.0's figures are in run 020.

| Item | Target | 1.06 GHz tapeout base | Run | 1.20 GHz grade | Run | 1.20 GHz metal-only ECO | Run |
|---|---|---|---|---|---|---|---|
| Clock `clk_core` | 943 / 833 ps | 943 ps | tape2r | 833 ps | fast4r | 833 ps | feco1r |
| Setup slack at SS, func / shift | >= 0 | +15.30 / +6323.2 ps | tape2r; make tapeout-timing | +50.39 ps / +6188.1 ps | fast4r | +50.39 / +6187.0 ps; new paths +90.23 ps | feco1r; fast-eco-timing |
| Hold slack at FF, func / shift | >= 0 | +6.46 / +6.46 ps | tape2r; make tapeout-timing | +6.95 ps / +6.95 ps | fast4r | +6.12 / +6.12 ps; new paths +15.56 ps | feco1r; fast-eco-timing |
| `scan_en` in shift, setup / hold | >= 0 | +6323.2 / +39.9 ps | tape2, make tapeout-timing | +6188.07 / +29.47 ps | fast4, make fast-timing | +6187.00 / +28.64 ps | feco1, make fast-eco-timing |
| Tracker update loop alone | >= 0 | +71.4 ps | tape2, flow report | +80.8 ps | fast4, flow report | +80.8 ps | feco1, flow report |
| Flow's final timing against sign-off | | equal worst setup and hold | tape2, make tapeout-timing | equal worst setup and hold | fast4, make fast-timing | equal worst setup and hold | feco1, make fast-eco-timing |
| Clock skew, clk_core / clk_pix | <= 80 ps | 66.2 / 17.7 ps (sign-off 56.1 ps) | tape2, own check-skew; tape2r | 44.7 / 13.3 ps | fast4, own check-skew | 44.7 / 13.3 ps, tree unchanged | feco1, own check-skew |
| Synthesized cells | about 50,000 | 42,544 | tape2r | 49,990 | fast4r | 49,915 (patched RTL, not laid out) | feco1r |
| Placed cells with scan, tree and repair | | 53,513 | tape2, own check-vt | 60,168 | fast4r | 60,168, none added or moved | feco1r (frozen) |
| Spare cells with their ties | | 1,476 in 57 full and 18 partial clusters, 167.2 um2 | tape2, own check-spares | 1,524 in 59 full and 18 partial clusters, 172.6 um2 | fast4, own check-spares | 16 used in 3 clusters, the rest free | feco1 |
| Hold buffers | | 5,391 | tape2 | 3,924 | fast4 | 3,924 | feco1 |
| Starting utilization | 52% +/- 0.5% (1.06 GHz) | 51.67% with scan, in release 1.0's outline | tape2, own check-floorplan | 54.95% with scan, in the base's core (56.70% placed, with the spares) | fast4, own check-floorplan | the grade's | |
| Die, 2:1 | 34,721 to 34,722 um2 (1.06 GHz) / 34,721 um2 | 263.52 x 131.76 um, pins and straps equal to release 1.0's | tape2r (goals), own check-views | the same, pins and straps equal to the base's | fast4r (goals), own check-floorplan | the grade's, pins, pin order and outline unchanged | feco1r (frozen, goals) |
| Static IR drop, VDD / VSS | <= 3% | 1.14% / 1.59% | tape2r | 1.29% / 1.80% | fast4r | 1.29% / 1.80% | feco1r |
| Power at SS, workload | <= 158 mW (1.06 GHz); cells <= 18.48 / 18.84 mW | 156.3 mW (139.0 mW memories); cells 17.23 mW | tape2r, own check-cells-power | 186.1 mW (157.1 mW memories, 3.40 mW leakage) | fast4r | 186.1 mW (3.40 mW leakage) | feco1r |
| Router and DRC violations | 0 | 0 / 0 | tape2r | 0 / 0 | fast4r | 0 / 0 | feco1r |
| LVS, equivalence, crossings, gate-level runs | pass | pass | tape2r | pass | fast4r | pass | feco1r |
| Cycles per tile | <= 2048 | 2048 | tape2r | 2048 | fast4r | 2048 | feco1r |
| Bench runs | all pass | 12 of 12 | tape2r | 12 of 12 at 0.833 ns | fast4r | 12 of 12, patched bench | feco1r |
| Line / branch coverage | >= 90% | 100% / 100% (1,108 lines, 425 branches) | tape2r | 100% / 100% | fast4r | 100% / 100% | feco1r |
| Mutants caught, all / control | 85% / 70% | 96.7% / 85% | tape2r | 100% / 90% | fast4r | 100% / 90% | feco1r |
| SLVT share of logic cells | <= 25% | 1.55% | tape2, own check-vt | 0.68% | fast4, own check-vt | 0.68% | feco1, own check-vt |
| Views against the layouts | 5 ps | within 1.0 ps, pins equal to the DEF and release 1.0's | tape2, own check-views | within 1.0 ps, pins equal to the DEF and the base | fast4, own check-views | within 0.4 ps, LEF equal to the grade's | feco1, own check-views-eco |
| ECO cells added or moved | <= 2% | 0.48% (257 added, 0 moved) | teco2, own check-eco | no ECO of the grade | | 0 added, 0 moved, 0 resized; 27 nets rerouted | feco1r (frozen) |
| ECO setup / hold slack | >= 0 | +8.70 / +6.30 ps | teco2r | | | +50.39 / +6.12 ps | feco1r |

The square derivative is measured by the sign-off run `sq2r` and the
project's own checks on the same layout (run `sq2`). Its function, bench,
coverage and mutants are sign-off's runs on the tapeout base's RTL.

| Item | Target | Square derivative `sfd_sq` | Run |
|---|---|---|---|
| Setup slack at SS, func / shift | >= 0 | +16.18 ps / +6319.77 ps | sq2r; make square-timing |
| Hold slack at FF, func / shift | >= 0 | +7.65 ps / +7.65 ps | sq2r; make square-timing |
| `scan_en` in shift, setup / hold | >= 0 | +6319.77 / +52.84 ps | sq2, make square-timing |
| Clock skew, clk_core / clk_pix | <= 80 ps | 49.5 / 21.5 ps (sign-off 42.5 ps) | sq2, own check-skew; sq2r |
| Hold buffers | | 5,058 (tapeout base 5,391) | sq2 |
| Outline | square, 52% +/- 0.5% of the core | 185.490 x 185.490 um, 52.07% with scan | sq2, own check-floorplan |
| Die | 33,850 to 35,180 um2 | 34,406.5 um2 | sq2r (goals) |
| Spare cells with their ties | | 1,488 in 57 full and 20 partial clusters | sq2, own check-spares |
| Static IR drop, VDD / VSS | <= 3% | 1.36% / 1.09% | sq2r |
| Power at SS, workload | <= 158 mW; cells <= 18.48 mW | 156.28 mW; cells 17.23 mW | sq2r, own check-cells-power |
| Router and DRC violations, LVS | 0, pass | 0 / 0, pass | sq2r |
| Cycles per tile | <= 2048 | 2048 | sq2r |
| SLVT share of logic cells | <= 25% | 1.95% | sq2, own check-vt |
| Netlist against the tapeout base's | byte for byte | equal (`5c793dd42048`) | sq2, make square-check-square-netlist |
| Views against the layout | 5 ps | within 0.5 ps, pins equal to the DEF | sq2, own check-views |

The wide strip derivative and its ECO revision are measured by the
sign-off runs `wide3r` and `weco3r` and the project's own checks on the
same layouts (runs `wide3` and `wide3-eco`). Their function, coverage and
mutants are sign-off's runs on the derivative's own RTL.

| Item | Target | `sfd_wide` | `sfd_wide_eco` | Run |
|---|---|---|---|---|
| Setup slack at SS, func / shift | >= 0 | +15.24 / +6245.8 ps | +11.58 / +6245.0 ps | wide3r, weco3r; make wide-timing |
| Hold slack at FF, func / shift | >= 0 | +8.67 / +8.67 ps | +8.40 / +8.40 ps | wide3r, weco3r |
| `scan_en` in shift, setup / hold | >= 0 | +6245.8 / +19.8 ps | +6245.0 / +19.6 ps | wide3, make wide-timing |
| Port budgets, defect and capture | 380 / 470 ps | met, defect stream +125.5 ps | met at 470 ps, defect stream +37.3 ps | wide3, own check-views |
| Clock skew, clk_core / clk_pix | <= 80 ps | 50.3 / 12.7 ps (sign-off 41.5 ps) | the base's clock cells, 50.3 / 12.7 ps | wide3, own check-skew; wide3r |
| Memories | 16 (specification 19.2) | 16, four 256x128 | 16 | wide3, own check-floorplan |
| Outline | release 1.0's die, 52% +/- 0.5% | 263.52 x 131.76 um, 51.59%, pins equal to release 1.0's | the same, north capture span 60 um east | wide3r (goals), own check-floorplan, check-views |
| Hold buffers | | 4,293 (tapeout base 5,391) | 4,295 | wide3 |
| Spare cells with their ties | | 1,530 in 60 full and 15 partial clusters | the base's | wide3, own check-spares |
| Static IR drop, VDD / VSS | <= 3%, 6 mW per 256x128 | 1.17% / 1.40% | 1.17% / 1.40% | wide3r, weco3r |
| Power at SS, workload | <= 150.0 mW; cells <= 18.48 / 18.84 mW | 144.23 mW; cells 17.11 mW | 144.67 mW; cells 17.55 mW | wide3r, weco3r, own check-cells-power |
| Router and DRC violations, LVS | 0, pass | 0 / 0, pass | 0 / 0, pass | wide3r, weco3r |
| Cycles per tile, bench runs | <= 2048, all pass | 2048, 12 of 12 | 2048, 12 of 12 | wide3r, weco3r |
| Mutants caught, all / control | 85% / 70% | 96.7% / 85%, no survivor in the new logic | | wfn |
| SLVT share of logic cells | <= 25% | 4.52% | 4.5% | wide3, own check-vt |
| ECO cells added or moved | <= 2% | | 0.49% (259 added, 0 moved) | wide3-eco, own check-eco |

Releases 1.0 to 1.6, with their commits, runs and records, are listed in
[doc/releases.rst](doc/releases.rst).

## 2. Open items and known weaknesses

- **Wide derivative.** The congestion map (`doc/congestion_wide.png`)
  counts the global route's guides, not the router's own edge usage, which
  the router does not report, so 79 gcells read above 100% where the global
  route found no overflow. The alternative floorplan was judged at
  placement without spares, since its spare stage stopped on a row point
  that no cluster could reach. The order assertion of the strip's reads is
  stricter than the data path needs, and its three registers stay out of
  the netlist only because synthesis removes unloaded registers. The
  floorplan check holds pins clear of the memories on the west edge alone:
  `rst_core_n`, at release 1.0's place, stands 0.024 um in front of
  transpose A on the south edge, as in every release. The hold buffers
  fell to 4,293, not to the grade's 3,924. The integration notes' tables
  of the derivative are typed from its runs, not written by
  `make integration-tables`. The view power saved by the wider memories
  (11.92 mW) rests on the views and is an estimate.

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
  The tapeout revision's draw has the same two (94 and 105) and two more
  that the gated wrappers make silent (run 020). Mutant 24 holds the mask
  SRAM wrapper's `req_q` at 1 and mutant 98 the record queue's read address
  gate enable at 1. With the address and data held by their gates, the
  first repeats the last access on the same word and data, and the second
  loads the value that the register already holds, so no port shows
  either. Only the power differs.
- **Equivalence.** The `rtl` check proves all but 353 of 51,151 compare
  points of the 1.06 GHz tapeout netlist (357 of 51,093 in release 1.0's,
  run `tape2r`). They are the upper bits of the product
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
  9.6 ps at SS in the tapeout revisions (integration notes, section 3.1).
- **Hold margin.** Hold slack at FF is +6.46 ps in the tapeout base, +6.30 ps
  in its ECO, +6.95 ps in the 1.20 GHz grade and +6.12 ps in its metal-only
  change. A top that times the block flat may see a few picoseconds less.
- **Clock skew of the tapeout revision.** The 51 clock gates of the memory
  wrappers raised the skew at the registers from 35.0 to 56.1 ps in
  sign-off, and from 40.6 to 66.2 ps in the own check, within the 80 ps
  limit. The record queue's gates are clocked early against the mean
  arrival, and the ECO's `defect_ready` path, its worst, has +8.70 ps left
  against +14.93 ps in release 1.0. Balancing the gated branches was not
  tried, and the hold buffers fell to 5,391, not to the grade's 3,924.
- **Square derivative's margins.** Moving each clock gate to the centre of
  its registers clocks the record queue's buffer gates 94.8 ps before the
  mean arrival, so the defect stream keeps +24.6 ps of setup at SS against
  +98.6 ps in the tapeout base (views check, run 022). The sequencer's
  worst setup fell from +113.6 to +36.9 ps, since its controls reach both
  the west strip stacks and the east transposes from the middle. The tree
  builder's `-balance_levels` gave the same tree as without it, so the
  gated branches are balanced only by the moved gates and the smaller sink
  clusters. The hold buffers fell to 5,058, not to the grade's 3,924. The
  count of nets across the capture span at placement (four, since the row
  engine and detector lie inside the span) says little about the traffic
  through it.
- **Square derivative's port limits in shift.** Its locked limits give the
  BUFx2 driver and the 10 fF load for the defect and capture ports in func
  alone, while the tapeout base's give them in every mode and the shift
  constraints set them on every port. `signoff/sfd_sq.toml` names them for
  shift, by interface, within the 3 ns budgets, so that sign-off's `sdc`
  check has them to compare with.
- **Memory views and the gated wrappers.** The views charge every clock
  edge whatever the enable, so the memories' figure stays at 139.04 mW. No
  clock gate was put on a macro's clock pin, and the saving that a real
  macro would show with its enable low is not estimated here.
- **Spare cells.** The 20 um rule over rows that the memories cut into
  channels and strips takes 59 full and 18 partial clusters in the grade
  (2.5% of the placed cells) and 57 full and 18 partial clusters in the
  tapeout base (3.15%), against the 1% first planned. A spare at 20 um
  costs about 16 ps behind a 2x driver and up to 31 ps behind a 1x driver.
  The grade's spares stand in the north strip too, which keeps M4 and M6
  tracks for the capture bus move but no sites. The tapeout base keeps
  them out of the top 5 um of the north keep-out, where its ECO places the
  buffers of the moved pins (specification sections 16.7 and 17.3).
  Release 1.3 wired the grade's first change from three clusters (16
  cells), and 74 clusters are untouched.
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
  file that it replaces, and the grade's tracker unit bench repeats most of
  the 1.0 one. A change to a shared line must be made in both. The memory
  wrappers, which both use, change only under the tapeout revision's
  define, so the grade's netlist stays as released.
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
| `make signoff` | every level from a clean build (release 1.0's base and ECO, checked byte for byte, whose base abstract gives the outline; the 1.06 GHz tapeout revision and its ECO; the square derivative; the wide derivative and its ECO; the 1.20 GHz grade, checked against release 1.2, and its metal-only change), their own checks, and the seven sign-off runs |
| `make tapeout-finish` | synthesis to GDS of the 1.06 GHz tapeout revision, with `doc/layout.png` and `doc/spares.png`, in `build/sfd_tapeout/` |
| `make tapeout-timing` | its final timing of each mode and corner, as sign-off times it |
| `make tapeout-eco tapeout-check-eco` | its ECO revision in `build/eco_tapeout/` and the ECO's own limits |
| `make tapeout-views tapeout-check-views` | GDS, LEF, netlist, SDC, and Liberty and SPEF per corner, checked against the layouts and release 1.0's pins |
| `make tapeout-integration-tables` | the measured tables of the integration notes |
| `make tapeout-checks tapeout-checks-fail` | scan shift, four-state, skew and Vt checks, and each on its bad case |
| `make tapeout-check-spares-placed`, `tapeout-check-spares`, `tapeout-check-spares-fails` | the spare clusters on the placed DEF, on the final DEF against the placed one, and on a bad case |
| `make tapeout-check-cells-power POWER_RUN=build/signoff/sfd POWER_TARGET=18.48` | the cells' power of a sign-off run against its target (18.84 mW for `sfd_eco`), and `-fails` its bad case |
| `make tapeout-equiv` | the placed netlist against the RTL |
| `signoff run signoff/sfd.toml` | the whole sign-off of the base revision |
| `signoff run signoff/sfd_eco.toml` | the whole sign-off of the ECO revision |
| `make square-finish`, `square-timing` | the square derivative in `build/sfd_sq/` from the tapeout base's netlist, with `doc/layout_sq.png` and `doc/spares_sq.png`, and its final timing |
| `make square-check-square-netlist` | the derivative's description synthesized again and compared with the tapeout base's netlist |
| `make wide-finish`, `wide-eco`, `wide-timing` | the wide strip derivative in `build/sfd_wide/` from `design_wide.json`, with `doc/layout_wide.png`, `doc/spares_wide.png` and `doc/congestion_wide.png`, its ECO revision in `build/eco_wide/`, and their final timing |
| `make wide-check-strip`, `wide-check-strip-fails` | the strip buffer's unit bench against its ring model, and its bad cases |
| `make wide-TARGET` | `TARGET` for the wide derivative (`wide-views`, `wide-check-views`, `wide-check-floorplan`, `wide-checks`, `wide-check-eco`, `wide-check-spares`, `wide-equiv`, `wide-unit-slack`...) |
| `signoff run signoff/sfd_wide.toml`, `signoff/sfd_wide_eco.toml` | the whole sign-off of the wide derivative and its ECO revision |
| `make square-TARGET` | `TARGET` for the derivative (`square-views`, `square-check-views`, `square-check-floorplan`, `square-checks`, `square-check-spares`, `square-unit-slack`...) |
| `signoff run signoff/sfd_sq.toml` | the whole sign-off of the square derivative |
| `make finish`, `make eco` | release 1.0's base and ECO in `build/sfd/` and `build/eco/` |
| `make fast-TARGET` | `TARGET` for the 1.20 GHz grade, in `build/sfd_fast/` (`fast-finish`, `fast-timing`, `fast-views`, `fast-check-views`, `fast-check-floorplan`, `fast-checks`...) |
| `signoff run signoff/sfd_fast.toml` | the whole sign-off of the 1.20 GHz grade |
| `make fast-check-spares-placed`, `fast-check-spares`, `fast-check-spares-fails` | the grade's spare clusters on the placed DEF, on the final DEF against the placed one, and on a bad case |
| `make check-frozen` | release 1.0's rebuilt layouts against its hashes, the grade's against release 1.2's, the tapeout revisions' against release 1.4's, the square derivative's against release 1.5's, the wide derivative's against release 1.6's, and the tapeout base's and grade's netlists against release 1.5's |
| `make fast-eco` | the grade's metal-only change in `build/sfd_fast_eco/`: patched sources, spares wired, changed nets routed, GDS and `doc/spares_fast_eco.png` |
| `make fast-eco-synth`, `fast-eco-timing`, `fast-eco-equiv` | the patched RTL synthesized for equivalence and gate simulation, the change's final timing with the worst path through each changed net, and the own equivalence run |
| `make fast-eco-check-masks`, `fast-eco-check-masks-fails` | the changed GDS against release 1.2's, layer by layer, and the bad case |
| `make fast-check-views-eco`, `fast-check-views-eco-fails` | the change's views against its layout and its abstract against the grade's, and the bad cases |
| `signoff run signoff/sfd_fast_eco.toml` | the whole sign-off of the metal-only change |
| `make timing-at-fast` | release 1.0's base timed at 0.833 ns, with its failing ends by unit |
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
needs. For the 1.06 GHz tapeout revision and then the 1.20 GHz grade it runs
the sign-off command's lock, design, bench, coverage and mutants checks, the
flow through placement with the floorplan check and its failing case, the
spare check on the placed DEF with its bad case, the equivalence of the
placed netlist and the early sign-off of the placed DEF. Both flows take
release 1.0's outline and pins, so release 1.0's base is built to its
abstract first. For the grade's metal-only change it runs the same function
checks on the patched sources and the early sign-off of the synthesized
patch, since CI lays out no change. The square derivative's placement,
floorplan and spare checks with their bad cases and early sign-off run in
the background beside these steps, and its function is not checked again,
since its RTL and netlist are the tapeout base's. The wide derivative's
RTL is its own, so its function checks and the strip buffer's unit bench
run in the background from the start, and its synthesis, placement with
the floorplan check and its bad case, equivalence and early sign-off run
in the background once release 1.0's abstract is built. It ends with a
line `N passed, M failed`.
