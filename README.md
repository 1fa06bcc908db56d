# Benidorm-IQP

Benidorm-IQP is a four-carrier uplink I/Q sample packer and rate adapter in ASAP7 at a 1.06 GHz core clock. Each
carrier's 16-bit I/Q stream is resampled by a programmable L/M polyphase FIR onto the interface grid, compressed in
blocks of 12 samples to 9-bit mantissas with a shared exponent, and packed into seven 32-bit words. A slot arbiter
interleaves the four carriers' words into 256-word frames with a header and a CRC-32, and a two-clock FIFO hands the
frames to the PHY adapter as 128-bit words on a 350 MHz clock. The block is built as a carrier partition
(`iqp_carrier`, placed four times) and a top (`iqp_top`), first as revision A0 with spare cells and then as B1 by a
metal-only ECO.

![Routed carrier partition, M3 to M6, drawn by flow/picture.py from the partition GDS](doc/images/carrier_layout.png)

## Status

The carrier partition is signed off: `signoff run signoff/iqp_carrier.toml --record` gave **SIGNOFF PASS
iqp_carrier** on the database of flow run R9, built from commit `481896c` (figures in `runs/signoff.csv`). The top
level and the B1 revision are **not signed off**; what stands open is listed under [Open](#open). The RTL is not
frozen yet.

| Target | Limit | Measured | Source |
|---|---|---|---|
| carrier throughput | 48 cycles a block | 48 | carrier bench `+test=workload`, sign-off R9 |
| top throughput | 256 cycles a frame | 256 | top bench `+test=workload`, `signoff --only bench` |
| carrier setup slack, SS, func and shift | 0 ps or more | +25.6 ps, +3,014 ps | sign-off R9 |
| carrier hold slack, FF | 0 ps or more | +9.4 ps | sign-off R9 |
| carrier utilization | 54% | 54.75% | sign-off R9 |
| carrier insertion delay inside the partition | 280 ps (plan's slice of 595) | 223.6 to 269.5 ps at SS | flow report R9 |
| carrier clock skew | 100 ps over both levels | 38.6 ps in the partition | sign-off R9 |
| carrier IR drop | 1.5% (half of 3%) | 0.81% | sign-off R9, TT, 3 mW and 4 mW a macro |
| carrier spare cells | 3% of cell area, flop and four gates within 20 um | 3.79%, 11.5 um and 9.8 um worst | `flow/check/spares_check.tcl`, R9 |
| SLVT share | at most 32% | 0.2% carrier, 0% top | `flow/check/vt_share.tcl` on the final databases |
| carrier DRC, LVS, routing | clean | 0, pass, 0 violations | sign-off R9 |
| carrier power (workload, TT) | none | 36.6 mW, of which 25.7 mW macros | sign-off R9 |
| coverage, mutants (carrier) | 90%, 85% and 70% | 100% lines and branches, 96.7% and 100% | sign-off R9 |
| top WNS at SS, placed | about -47 ps or better | +193.1 ps | top placement on views of the partition's clock tree |
| top sign-off | SIGNOFF PASS | FAIL: gatesim, crossings and record open; every layout, timing, power, DRC and LVS check passes | third whole `signoff run signoff/iqp_top.toml` on the routed top |
| top setup and hold, signed off | 0 ps or more | +121 ps at SS, +24.4 ps at FF | same run |
| top IR drop | 1.5% | 1.15% | same run |
| top utilization | 52% | 52.6% | same run |
| B1 saturation ECO | at most 30 gates, no instance added or moved | 12 spare gates, frozen and equiv pass, setup +24.6 ps | scratch sign-off of the ECO database |
| B1 mute ECO | at most 30 gates, off the grant loop | 21 gates and 4 spare flops, grant loop 238.6 to 238.7 ps | scratch sign-off of the ECO database |
| channels between partitions | at most 12 um | 11.87 um | top floorplan |
| core_clk insertion, flat over both levels | at most 595 ps | 459.8 ps SS, 295.4 ps FF | `make top-flat` (`flow/check/flat_timing.tcl`) |
| core_clk skew, flat | at most 100 ps | 65.8 ps of late arrivals at SS (115.2 ps late to early) | same |
| phy_clk insertion | at most 350 ps | 108.8 ps at SS | same |
| flat setup and hold | 0 ps or more | +30.1 ps at SS, +9.5 ps at FF | same |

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

Stages are redone when the content of their inputs changes. `build/` may be a link to a cache folder.

## Open

Each miss of a sign-off run stands in `signoff/pending` with its figure and cause.

- The top level is routed and passes every layout, timing, power, DRC and LVS check, but is not signed off. Its
  last whole run fails gatesim (an RTL assertion in the compressor that judges state before the partitions' reset
  pipeline has acted, seen from random start seed 3) and crossings (the output FIFO's seven synchronized signals
  lack `[[crossing]]` entries), and has no recorded figures. The flow repairs slew to 280 ps at the top, where
  routed channel nets came out up to 40 ps slower than estimated; sign-off reads the library's 320 ps.
- Clock slew on clock paths is not limited in the SDC, so the flat-timing script reports it and does not judge it.
  The flat skew over both levels is 65.8 ps counting late arrivals, but 115.2 ps from the latest late arrival to the
  earliest early one at SS, which is over the 100 ps target if OCV spread is counted.
- B1: the ECO databases exist and pass frozen, equivalence, slack and routing in scratch runs, but the B1
  configurations have not had a whole run. After the mute ECO the top's spare reach fails for 386 of 4,122 cells
  (worst 26.4 um against 20 um), because the mute uses the spares near `TOP_CTRL`.
- DR6 is covered by the trial ECOs (saturation path +602.7 ps, grant loop unchanged); DR7 and R3 by the B1 mute run
  of the top bench on the patched RTL.
- The RTL is not frozen. The 12-tap runs (`tests/run_taps12.sh`) are outside sign-off, because a bench may not
  override parameters.
- The top's bench takes up to 57 s of its runs on a busy machine, against the 40 s guidance.
