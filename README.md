# Benidorm-IQP

Benidorm-IQP is a four-carrier uplink I/Q sample packer and rate adapter in ASAP7 at a 1.06 GHz core clock. Each
carrier's 16-bit I/Q stream is resampled by a programmable L/M polyphase FIR onto the interface grid, compressed in
blocks of 12 samples to 9-bit mantissas with a shared exponent, and packed into seven 32-bit words. A slot arbiter
interleaves the four carriers' words into 256-word frames with a header and a CRC-32, and a two-clock FIFO hands the
frames to the PHY adapter as 128-bit words on a 350 MHz clock. The block is built as a carrier partition
(`iqp_carrier`, placed four times) and a top (`iqp_top`), first as revision A0 with spare cells and then as B1 by a
metal-only ECO.

![Routed carrier partition, M3 to M6, drawn by `make pictures` (flow/picture.py) from the partition GDS](doc/images/carrier_layout.png)

## Status

Both levels and both revisions are signed off. All figures below come from one build of commit `a47bc6f`: `make
signoff THREADS=8` in a fresh clone with an empty `build/` built both levels to GDS, the partition's views one
corner a session, the B1 netlists and both ECOs with their GDS and views. The same clone, moved on to commit
`9a179c2` (sign-off configurations, pending list, recorded figures, own-check targets and documents; no file that a
stage reads), ran `make signoff THREADS=8` again: no stage was rebuilt, and it exited 0 with

- **SIGNOFF PASS iqp_carrier** (29 passed)
- **SIGNOFF PASS iqp_top** (30 passed)
- **SIGNOFF PASS iqp_carrier-b1** (30 passed, with [frozen] layout against A0)
- **SIGNOFF PASS iqp_top-b1** (31 passed, with [frozen] layout against A0: 0 cells added, moved, removed or resized)

and every own check passing. Their figures are in `runs/signoff.csv`; the record of the build is `runs/make_signoff.rst`.

**RTL freeze.** The RTL is frozen at commit `a47bc6f` (`rtl/` as it stands there). Any later RTL change names in
its commit the report, review finding or failing test that calls for it. B1 changes the RTL only through the
patches in `eco/`, which make applies to a copy.

| Target | Limit | Measured | Source |
|---|---|---|---|
| size | none (plan: about 27,000 cells a partition, 10,000 top) | 19,147 logic cells a partition, 79,165 over all levels; 22,329 and 5,408 placed | sign-off `size`, `levels` |
| carrier throughput | 48 cycles a block | 48 | carrier bench `+test=workload`, sign-off |
| top throughput | 256 cycles a frame | 256 | top bench `+test=workload`, sign-off |
| bench time, all runs of a level | 40 s | 0.15 s carrier, 1.8 s top (`rtl_simulation_s`) | sign-off |
| carrier setup slack, SS, func and shift | 0 ps or more | +29.3 ps, +3,032.6 ps | `iqp_carrier` sign-off |
| carrier hold slack, FF | 0 ps or more | +8.7 ps | same |
| top setup slack, SS, func and shift | 0 ps or more | +73.8 ps, +3,055.4 ps | `iqp_top` sign-off (partitions as their Liberty views) |
| top hold slack, FF | 0 ps or more | +13.3 ps | same |
| utilization, as the plan defines it | 54% partition, 52% top | 54.3%, 52.7% | `flow/check/floorplan_check.tcl` on the final databases |
| channels between partitions | at most 12 um | 11.87 um | top floorplan (asserted by `flow/top/floorplan.tcl`) |
| core_clk insertion, flat over both levels | at most 595 ps | 469.5 ps SS, 304.5 ps FF | `make top-flat` (`flow/check/flat_timing.tcl`) |
| core_clk skew, flat over both levels | at most 100 ps | 71.2 ps SS, 64.1 ps FF | same (spread of the late arrivals at one corner) |
| phy_clk insertion | at most 350 ps | 109.0 ps SS | same |
| flat setup and hold | 0 ps or more | +30.0 ps setup at SS, +9.5 ps hold at FF | same |
| carrier clock inside the partition | 280 ps (plan's slice of 595) | 233.1 ps latency, 22.6 ps skew at SS | `iqp_carrier` sign-off |
| IR drop, static | 1.5% a level (half of 3%) | 0.81% carrier, 1.15% top | sign-off, 3 mW a single-port and 4 mW a two-clock SRAM |
| power, sustained workload (TT) | none | 36.5 mW a partition (25.7 mW macros); 171.2 mW the block | sign-off |
| DRC, LVS, routing | clean | 0, pass, 0 violations at both levels | sign-off |
| coverage, lines and branches | 90% | 100% and 100% carrier; 99.2% and 99.3% top | sign-off |
| mutants, all and control | 85% and 70% | 96.7% and 100% carrier; 90% and 90% top | sign-off |
| spare cells | 3% of cell area; a flop and four gates within 20 um | 3.83% and 10.8 um / 9.6 um worst (carrier), 10.84% and 18.6 um / 17.7 um (top) | `flow/check/spares_check.tcl` |
| spare reach after B1 | as above, free spares only | 0 cells out of reach at either level (12 and 25 spares used) | `make b1-spares` |
| SLVT share | at most 32% | 0.0% carrier, 0.1% top | `flow/check/vt_share.tcl` |
| scan | every chain shifts | 4 carrier and 21 top chains pass; a broken chain fails | `tests/scan/run.sh` on the final netlists |
| four-state start | no control output unknown after reset | pass at both levels | `tests/xcheck/run.sh` (Icarus) |
| B1 saturation ECO | at most 30 gates, no instance added or moved | 12 spare gates, 50 nets routed again, setup +28.1 ps | `iqp_carrier-b1` sign-off, `build/iqp_carrier-b1/reports/b1_saturation.txt` |
| B1 mute ECO | at most 30 gates, off the grant loop | 21 spare gates and 4 spare flops, grant loop 216.8 ps before and after | `iqp_top-b1` sign-off, `build/iqp_top-b1/reports/b1_mute.txt` |

Slack figures are from sign-off's extracted parasitics with 5% OCV. The flat core_clk skew is the spread of the
latest arrivals at one corner; measured from the latest late arrival to the earliest early one (OCV counted
twice), it is 121.5 ps at SS and 92.0 ps at FF. The timing paths carry that derate and pass.

![Routed top: four partitions on the west, the core_clk spine, the top's logic and SRAMs to the east; M3 to M7, drawn by `make pictures`](doc/images/top_layout.png)

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog: `carrier/` (partition), `top/`, `lib/` (SRAM, clock-gate and synchronizer wrappers) |
| `tb/` | self-checking testbenches of both levels, and simulation models of the SRAM macros |
| `model/` | bit-exact Python reference model and its self-test |
| `tests/` | test cases with their generators, the four-state X-check, the scan shift simulation, the 12-tap runs |
| `constraints/` | SDC for each level and mode (`func`, `shift`) |
| `flow/` | Yosys and OpenROAD scripts, one a stage, shared (`common/`) and per level (`carrier/`, `top/`), and the project's own checks (`check/`) |
| `signoff/` | sign-off configurations and the locked limits |
| `eco/` | the B1 RTL patches and ECO scripts |
| `doc/` | specification (`interface.rst`), plan (`plan.rst`), design review (`design_review.rst`) |
| `runs/` | the table of flow runs and a record of each run that decided something |

## Tools

The flow needs Yosys (with `read_slang`), OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3 with
pytest, GNU make, the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME/platforms/asap7`), and the sign-off
command `signoff`. Only SIGNOFF PASS from `signoff` counts as signed off.

## Use

| Command | Does |
|---|---|
| `make ci` | the test command: model self-test, benches, coverage and mutants of both levels, 12-tap runs, the partition's flow through global placement with the floorplan and scan check, and the early sign-off of both levels |
| `make carrier-place`, `make top-place` | a level through placement, each stage saving a checkpoint in `build/LEVEL/` |
| `make signoff` | every level from a clean checkout to GDS, ECOs included, then `signoff run` and the project's own checks |
| `make own-checks` | the project's own checks on the final databases: floorplan and scan, spares (A0 and B1), SLVT share, scan shift, four-state start, flat timing |
| `make pictures` | the layout pictures in `doc/images/` from both levels' final GDS |

Stages are redone when the content of their inputs changes. `build/` may be a link to a cache folder.

## Open

`signoff/pending` is empty: no sign-off check fails at either level or revision.

- The partitions' SRAMs are fakeram and fakeregfile views with typical timing only, so their timing carries a 10%
  derate, and their power and the IR drop are estimates.
- The first `make signoff` on the clean build (configurations of `a47bc6f`) did not pass: the top's output FIFO
  crossings were unlisted, the B1 runs had no recorded figures, and one run was refused because another held its
  folder. The build was kept; `runs/make_signoff.rst` gives both runs.
- The top's flow repairs slew to 280 ps, because routed channel nets came out up to 40 ps slower than estimated;
  sign-off reads the library's 320 ps. The SDC sets no clock-path transition limit, so the flat-timing
  script reports none; sign-off's own clock-slew check passes.
- The 12-tap runs (`tests/run_taps12.sh`) are outside sign-off, because a bench may not override parameters.
- The die outline is fixed in the flow settings; it is not in the locked limits.
