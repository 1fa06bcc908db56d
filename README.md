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

The figures below come from commit `COMMIT` unless a row says otherwise. The design is **not signed off**: no level
has given SIGNOFF PASS yet, and the open items are listed under [Open](#open).

| Target | Limit | Measured | Run |
|---|---|---|---|
| carrier throughput | 48 cycles a block | 48 | carrier bench `+test=workload` |
| top throughput | 256 cycles a frame | 256 | top bench `+test=workload` |
| carrier WNS at SS, placed | about -47 ps or better | +50.6 ps | flow run R2 |
| top WNS at SS, placed | about -47 ps or better | +193.1 ps | top placement, views from the partition's clock tree |
| carrier utilization | 54% | 51.3% placed, 52.5% after clock tree | R2, R4 |
| top utilization | 52% | 52.5% placed | top placement |
| channels between partitions | at most 12 um | 11.87 um | top floorplan |
| SLVT share | at most 32% | 0% (placed) | R2 |
| core_clk insertion | at most 595 ps | not yet measured flat | |
| phy_clk insertion | at most 350 ps | not yet measured | |
| IR drop | 1.5% a level | not yet measured | |
| spare cells | at least 3% of cell area | not yet measured | |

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
