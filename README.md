# yangtze-psr

yangtze-psr is the PASID-tagged peer stream requester of a 400G CXL SmartNIC.
It reads per-queue byte rings from the packet buffer and sends them as
PASID-prefixed unordered-I/O memory writes to rings in peer memory, for 2,048
queues on 256 streams, at one 64-byte beat a cycle (51.2 GB/s at 800 MHz).
Writes draw a tag from a shared pool of `NUM_TAGS` (1,024) and credits from
their stream in one grant, and a two-level deficit round-robin arbiter shares
the block between queues. It is built flat in ASAP7 with 20 SRAM macros and a
black-box PLL (`pll_800m`) in the south-east corner.

![routed design of run signoff-3: standard cells coloured by unit, SRAMs outlined, pin rows by interface, clock trunk from the PLL in the south-east corner](runs/signoff_3_units.png)

The picture is the final database of the whole sign-off run signoff-3
(8abf40d with flow a8994c8, pass-8's route with the ECO stage), drawn by
`make picture` in that run: the payload runs from the packet
buffer pins in the south through the staging SRAMs to the CXL pins in the
north, and the control from the doorbell pins in the west through the
context banks and the arbiter to the allocator and tag table in the east.
The clock trunk runs from the PLL in the south-east corner. The unit of an
unnamed synthesised gate is taken from the registers around it.

The specification is in `doc/` (*yangtze-psr specification*, *yangtze-psr
interface*, integration notes and the design review table).

## Status

The design is **not signed off**. Release 1.0 has not been made: no
`signoff run --release` was run, because a miss stands.

The best layout is run eco-5 (`runs/eco-5.rst`): pass-8's routed database
(RTL 8abf40d, flow to the detailed route 05d645c, `runs/pass-8.rst`) through
the ECO stage of 26ff116 with `FLOW_ECO=2`, the default since 54025e7. The
ECO stage trims the clock skew by threshold-voltage swaps on three clock
gates, repairs slew and hold with 33 and 27 new buffers on the routed
database's own extraction, and routes the 501 changed nets in a scratch
session that holds every other net as it is; the route ends with 0
violations in 24 minutes. On its final database, `signoff run --only
slack,electrical` passes both checks (72 of 72 and 19 of 19 items): setup
+55.3 ps at SS, hold +5.0 ps at FF, no pin over the slew limit. `make
targets` meets utilisation (51.12%), SLVT share (10.78%) and clock skew
(75.7 ps), and misses clock insertion (390.2 ps against 350 ps), which
stays listed in `signoff/pending` after the four tree forms of runs
clock-2 and clock-3.

The latest whole sign-off run is signoff-3 (`runs/signoff-3.rst`): `make
signoff THREADS=12` in a fresh clone at a8994c8, with pass-8's stages up to
the detailed route kept and the ECO, final and GDS stages run again (the
ECO repeated eco-5). Its verdict is **SIGNOFF FAIL**: 25 checks pass,
among them slack and electrical for the first time in a whole run, LVS,
IR, clocks, crossings, equivalence, the bench, coverage and mutants. Three
fail, each from the ECO's database being read from a DEF: grid (the filler's
supply pins, which the final stage left unconnected), DRC (37 M3
corner-to-corner spacings where two line ends exactly meet) and routing
(232 corner-spacing pairs in the database, mostly between the ECO's new
wiring and held wiring). The first two are fixed in the final and GDS
stages since then, and on eco-5's database with those stages grid, LVS and
DRC pass (run fix-1 in the same record); routing stays open. `runs/signoff.csv`
is signoff-3's record.

What is open:

- **Routing**: 232 corner-spacing pairs in the routed database (43 on M2,
  185 on M3, 4 on M4), 216 of them between the ECO's scratch-routed nets and
  nets it held as special wiring, against which the router does not keep
  corner spacing (pending row `yangtze_psr:routing`). DRC on the GDS, where the
  GDS stage lengthens such ends on M2 and M3, passes (fix-1).
- **Clock insertion** is 390.2 ps from the PLL pin against 350 ps, in every
  tree form tried (pending row `clock_insertion`).
- A whole `make signoff` with the grid and DRC fixes, and release 1.0.

The RTL was frozen at b4006fb and has changed three times since, each time with the
sign-off report named in the commit: the completion unit's turn-slot read is
pipelined (744fd89), and `init_busy` has 25 equal copies, one beside each group
of SRAMs (104f1cc), after the single flop missed setup by 157.4 ps routed,
and the turn slots' flag gates take the lowest pending slot as a one-hot
word (8abf40d), after pass-6's sign-off run missed setup by 59.6 ps on them.

| Target (from the requirements) | Measured | Run and commit | State |
|---|---|---|---|
| 800 MHz at SS, 0.63 V, 100 C with OCV | +55.3 ps at sign-off in every mode on eco-5's final database (+27.2 ps in the flow); +54.5 ps on pass-8's routed database before the ECO; +3.0 ps in signoff-2 | eco-5 and signoff-3, 8abf40d with flow 26ff116 and a8994c8; pass-8; signoff-2, 8abf40d with flow 434a39f | met (signoff-3) |
| Hold at SS and FF | +5.0 ps at FF, +16.4 ps at TT and +25.2 ps at SS in every mode (sign-off slack check on eco-5's final database, 72 of 72 items); -6.5 ps at FF on pass-8 before the ECO; -13.3 ps at FF in signoff-2 | eco-5 and signoff-3, 8abf40d with flow 26ff116 and a8994c8; pass-8; signoff-2 | met (signoff-3) |
| Slew, capacitance and fanout limits | no pin over the slew or capacitance limit at SS, TT or FF (sign-off electrical check on eco-5's final database, 19 of 19 items); 208 slew pins at SS on pass-8 before the ECO, 647 in signoff-2 | eco-5 and signoff-3, 8abf40d with flow 26ff116 and a8994c8; pass-8; signoff-2 | met (signoff-3) |
| Flow timing equal to sign-off on one routed database | setup and hold WNS equal to 0.1 ps, same worst paths (corr-1); pass-7: setup -51.4 ps and hold -13.3 ps in func at FF in both, same worst paths; eco-1: hold -13.3 ps in both | corr-1, 18bdf24; pass-7 and eco-1, 8abf40d | met |
| Setup 38 ps, hold 8 ps uncertainty | in every mode's SDC; the sign-off sdc check passes | pass-2, 86dba76 | met |
| North ready to clock-gate enable, about 245 ps | met: every setup path at SS passes at sign-off in run eco-1 | eco-1, 8abf40d with 5893d97 | met (eco-1) |
| Outline 3:2, wide edges north and south | die 374.220 x 249.480 um (1.500), inside the locked die area and aspect goals | pass-2, 86dba76 | met |
| Utilisation 52% (routed database) | 51.12% (`make targets` on eco-5's final database); 51.11% on pass-8's routed database; 50.29% on pass-7's | eco-5, 8abf40d with flow 26ff116; pass-8; signoff-2 | met (eco-5, not yet in a whole sign-off run) |
| Signal routing M1 to M7, power on M8 and M9 | sign-off routing fails 3 of 8 items on eco-5's layout: 232 corner-spacing pairs in the database, 216 of them between the ECO's new wiring and held wiring (signoff-3, fix-1); it passed 6 of 6 on pass-7's layout without new cells | signoff-3, 8abf40d with flow a8994c8; signoff-2, 8abf40d with flow 434a39f | open, listed |
| DRC and LVS | LVS passes (7 of 7) in signoff-3 and fix-1; DRC failed on 37 M3 corner spacings in signoff-3 and passes (3 of 3) in fix-1 with the GDS stage's fix, not yet in a whole run | signoff-3 and fix-1, 8abf40d with flow a8994c8 and the fixes after it; signoff-2 | LVS met; DRC met in fix-1 |
| SLVT at most 25% of cells | 10.78% on eco-5's final database (`make targets`); 11.04% in signoff-2 | eco-5, 8abf40d with flow 26ff116; signoff-2 | met |
| Static IR drop within 2% (core and PLL rails) | sign-off ir check passes (3 of 3) on eco-5's layout and on pass-7's | signoff-3, 8abf40d with flow a8994c8; signoff-2 | met (signoff-3) |
| Clock insertion at most 350 ps | 390.2 ps on eco-5's final database and on pass-8's route, 393.1 ps on pass-7's, for the tree of clock-3 (`make targets`, extracted SPEF); 781.3 ps routed with the TritonCTS tree | eco-5, 8abf40d with flow 26ff116; pass-8; signoff-2; pass-2, 86dba76 | missed, listed |
| Clock skew at most 80 ps | 75.7 ps over 30,321 register and SRAM clock pins on eco-5's final database, after the ECO stage's trim of three clock gates (`make targets`, extracted SPEF); 80.6 ps on pass-8's route before it, 77.1 ps on pass-7's | eco-5, 8abf40d with flow 26ff116; pass-8; signoff-2 | met (eco-5) |
| Port skew (sign-off clocks check, 62.5 ps) and clock pin slew | sign-off clocks check passes (18 of 18) | signoff-3, 8abf40d with flow a8994c8; signoff-2 | met (signoff-3) |
| Scan: eight chains within one flop | 3,810 and 3,811 flops, 30,485 in all; `make scan_sim` passes on the final netlist | signoff-2, 8abf40d with flow 434a39f; pass-2, 86dba76 | met |
| No control output unknown after reset | `make reset_x` passes | signoff-2, 8abf40d with flow 434a39f; pass-2, 86dba76 | met |
| 51.2 GB/s sustained (`bench_north_gbps`) | 51.2 GB/s (sign-off bench) | bench-range, 744fd89 | met in simulation |
| Coverage 90% of lines and branches | coverage passes in sign-off | pass-6, a565e0f | met |
| Mutants (85% over all modules, 70% in control logic) | 27 of 30 and 18 of 20 (runs/mutants.rst); sign-off mutants check passes | pass-6, a565e0f | met |
| Completion to grant within 6 cycles | latency run passes, offsets unchanged by the pipeline stage | sign-off bench, 744fd89 | met in simulation |
| Pool stress run, every stream progressing | passes at 512, 1,024 and 1,536 tags | bench-range, 744fd89 | met in simulation |
| Size about 48,000 cells (locked 96,000) | 95,003 after synthesis, 107,538 routed | pass-6, a565e0f | over the estimate; the synthesised count is inside the locked size |
| Bench at `NUM_TAGS` = 512 and 1,536 (`make bench_512`, `make bench_1536`) | all 11 runs pass at 512, 1,024 and 1,536; 25.89 GB/s at 512 tags, at the turn-slot bound of 25.9 GB/s | bench-range, 744fd89 | met |
| Hand-off views read back | 40 of 40 checks pass, every model figure within 2.0 ps of the flat routed design (`make views_check`); within 0.05 ps on pass-2 | signoff-2, 8abf40d with flow 434a39f; views-1, eff6873 | met (signoff-2) |

Every slack is an estimate: the fakeram macros have typical views only. The
runs are recorded in `runs/`.

`NUM_TAGS` stays at 1,024. At 512 tags the turn slots bound the rate to
25.9 GB/s for a 5 us round trip (specification, Rate bounds).

## Building

The project needs the installed tools: `signoff` (the sign-off command),
OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, rumur and
KLayout, with the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`.
`build/` holds every result and may be a link to a cache folder.

| Command | What it does |
|---|---|
| `make ci` | the test command (`.ci/run` calls it): `signoff run --only lock,design,bench,coverage,mutants`, the flow through global placement, `signoff run --early` on the placed database, and the floorplan and scan check with its failing case. `.ci/run` with an empty `HOME` in a clean clone at 0bed5f5 passed in 1,346 s at `THREADS=6`, beside the flow's tree and global-route stages at 8 threads, most of it in the bench, coverage, the mutants and global placement |
| `make signoff` | the flow from a clean checkout to GDS, the whole `signoff run --record`, the hand-off views and their read-back, and the project's own checks: `final_timing`, `scan_sim`, `reset_x`, `targets` and `picture` |
| `make synth`, `floorplan`, `scan`, `pdn`, `gplace`, `stitch`, `place`, `cts`, `post_cts`, `grt_setup`, `grt`, `drt`, `eco`, `final`, `gds` | one flow stage each, every stage saved as a database under `build/flow/`; `grt_setup` routes globally and repairs slew and setup with the coupled wire capacitance of `flow/coupled_rc.tcl`, and `grt` repairs hold and writes the guides; `FLOW_GRT_REPAIR=0` leaves out the repair after global route; the ECO stage extracts the routed database in a session of its own, since the extraction drops the router's patches (runs/patch-1.rst); `FLOW_ECO=0` passes the routed database on as it is, `1` makes threshold-voltage swaps only, which need no routing, and `2` (the default) also trims the clock skew by swaps on the earliest clock gates, repairs slew and hold with new cells, and routes the changed nets in a scratch session from the DEF that holds every other net as special wiring, except the nets whose M1 or M2 wiring lies over a new cell (`flow/eco_def.py`); on pass-8's database it routed 501 nets to 0 violations in 24 minutes at 27.6 GB (runs/eco-4.rst, runs/eco-5.rst). The router keeps no corner spacing against special wiring, so the stage then lengthens one of the two line ends wherever a new corner stands diagonally closer than the LEF's corner spacing to another net's (235 pairs on pass-8's database, runs/eco-6.rst). `make gds` writes the DEF's short wire ends as the database holds them, and adds M2 and M3 metal where via-only pads or line ends lack it, of which it found none once the patches were kept (runs/gds-1.rst, runs/patch-1.rst) and 146 on eco-5's database, which is read from the ECO's spliced DEF (runs/eco-5.rst) |
| `make final_timing` | each mode at SS and FF in a session of its own, on the routed database and its SPEF, as sign-off times it |
| `make views_check`, `make views_check_bad` | the hand-off views read back against the routed database and the flat netlist, and the same on a broken abstract and model, which must fail |
| `make picture` | the layout picture of the routed database (`build/flow/layout.png`); `runs/pass_2_units.png`, `runs/pass_7_units.png`, `runs/pass_8_units.png` and `runs/signoff_3_units.png` were made by it |
| `make views` | the hand-off views from the routed database: GDS, LEF abstract, one Liberty model a corner (one session each), netlist, SPEF and SDC |
| `make scan_sim`, `make scan_sim_bad` | the scan shift simulation of the final netlist through all eight chains, and the same on a copy with a broken link, which must fail |
| `make reset_x`, `make reset_x_bad` | the four-state reset simulation in Icarus, and the same on a copy with one reset removed, which must fail |
| `make targets`, `make targets_bad` | utilisation, outline, pin sides, SLVT share, clock insertion and skew on the routed database, and the same on a broken copy, which must fail |
| `make check`, `make check_bad` | the floorplan and scan targets on the placed design, and the same check on a broken copy, which must fail |
| `make model` | the two rumur models, outside CI (about 7 minutes) |
| `make bench_512`, `make bench_1536` | the testbench at `NUM_TAGS` = 512 or 1,536 through a generated wrapper (`make bench_sized BENCH_TAGS=N` for another count) |

The block is flat, so the timing that `signoff` reports is the flat timing.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `yangtze_psr` is the top |
| `models/` | behavioural models of the six SRAM macro kinds and the PLL |
| `tb/` | the self-checking testbench and its reference model |
| `model/` | the rumur models of the allocator pipeline and the pool messages |
| `constraints/` | SDC for the modes func, shift and capture |
| `flow/`, `scripts/` | the Yosys and OpenROAD stages and the project's own checks |
| `views/` | LEF and Liberty of `pll_800m` |
| `signoff/` | the sign-off configuration, the specification's locked limits and the pending list |
| `runs/` | the run table and records |
| `tests/cases/` | inputs that the project's checks are shown to fail on |
