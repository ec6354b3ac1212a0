# Feldkirch-MTE: MRDIMM traffic and read-compare engine

`mte` drives DDR5 traffic onto both subchannels of an MRDIMM through the tester
PHY and checks every returned half-burst against expected data. It runs at
1.1 GHz in ASAP7 (SS, 0.63 V, 100 C). A hardened pseudo-channel partition
`mte_pc` is placed four times under the top, which holds the DFI port, the
demux and merge, the predictor, the sequencer, the AHB-Lite registers and 20
expected-data SRAMs. `clk_rank` (550 MHz) is divided by 2 inside each
partition, `clk_seq` (275 MHz) by 4 at the top, and `hclk` (250 MHz) is
asynchronous. Both levels carry full scan.

![routed top](runs/mte_routed.png)

## Status

**The partition is signed off; the top is not.**

- `mte_pc`: SIGNOFF PASS, 27 checks, from `signoff run
  signoff/mte_pc.toml --record` on its final database at a7566e2 (the same
  figures as at b451d42, byte for byte in `runs/signoff.csv`). Its views
  are released in `views/mte_pc` (686fc6e) and the top is built on them.
- `mte`: SIGNOFF OPEN, 25 checks passing (DRC, LVS, IR drop, power,
  mutants and the bench among them), open `slack`, `electrical`,
  `clocks` and `routing`, from `signoff run signoff/mte.toml -j 8
  --record` on the final database of the ECO chain (e49dec5) on the tenth
  pass's detailed route (flow of 87d5518). The chain took setup at SS
  from -330.2 to -121.2 ps and FF hold from -21.7 to -8.3 ps; the rest of
  the setup miss sits in the full channel below the SRAM row, where sizing
  cannot be placed. The picture above is this database. The run record is
  `runs/mte_backend.rst` ("ECO chain on the tenth pass").

A twelfth pass (flow of 539f3a0, which equals the eleventh pass's e1be95b
but for thread counts) rebuilt both levels from synthesis on a new machine
and repeated the eleventh pass's figures at every stage. Its routed
database before the ECO has a full sign-off run (`signoff run
signoff/mte.toml -j 10 --record`), in progress when this was written;
`runs/mte_backend.rst` ("Twelfth pass") has its figures. The ECO chain on
it is still routing. Until that run has ended, the table below stays with
e49dec5.

RTL freeze is at fff1bdf. Figures that rest on the SRAMs' typical-only
model or on the partition's abstract are estimates. `signoff/pending`
lists every open sign-off item with its figure.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Partition sign-off | SIGNOFF PASS | **SIGNOFF PASS**, 27 checks passed, record included | `signoff run signoff/mte_pc.toml` at a7566e2 |
| Partition setup and hold, 5% OCV | 0 ps or better | +17.3 ps setup at SS, +9.8 ps hold (shift at FF) | same run |
| Partition IR drop | 0.5% | 0.17% (1.19 mV) | same run |
| Partition size | about 24,500 cells | 12,784 logic cells, 3,298 um2 of cells (`runs/mte_pc_synthesis.rst` has the unit-by-unit count) | same run |
| Check rate, port to `dfi_rd_fail` | 100%, at most 11 cycles | 100%, 8 cycles | bench `test=workload` |
| Mutants | 26 of 30, 14 of 20 | top 29 of 30 and 20 of 20, partition 30 of 30 and 20 of 20 | `signoff run --only mutants` at 9211832 |
| Top size | about 15,000 own cells (limit 30,000 by 1.5, buffers and ties aside) | 47,331 own cells after synthesis, 42,284 without buffers and ties (`runs/mte_synthesis.rst` has the unit-by-unit count); 68,704 routed, 10,213.7 um2 of cells | sign-off of e49dec5, `size` passes |
| Top outline | 52% start, 1.6:1 | die 314.928 x 198.180 um (62,412.4 um2); 56.2% placed, 60.0% routed (figure) | `make check-utilization`, fifth pass |
| Top routing | no overflow, routed | overflow 2,280 at the end of the ECO chain's global route; 1 M4 spacing marker after detailed routing (tenth pass 8) | sign-off of e49dec5, `routing` |
| Top setup, SS | 0 ps or better | -121.2 ps, 512 endpoints (tenth pass before the ECO: -330.2 ps, 832); setup at TT and FF passes | sign-off of e49dec5 |
| Top hold | 0 ps or better | -8.3 ps at FF (13 endpoints); shift mode -46.1 ps at SS, -49.4 ps at TT, -61.2 ps at FF (196); `fail_valid` output hold in shift mode -5.4 ps | sign-off of e49dec5 |
| Top clock trees, flat | skew 100 ps, insertion 600 ps (clk_host), 714 ps | at SS: clk_host skew 148.1 ps and insertion 766.5 ps, clk_seq 123.1 ps and 710.5 ps, clk_rank 60.2 ps and 734.3 ps, crossing skew 162.1 to 176.0 ps; at FF 6 of 11 items miss | `make check-skew` on the netlists and parasitics of that sign-off |
| Top port registers, clock slew | 45.5 ps, 60 ps at TT | port skew passes; one clock pin (`u_exp_store` `g_pc[2].enable_q[4]`) at 172.6 ps at TT | sign-off of e49dec5 |
| Top slew | 320 ps | 277 pins over at SS, worst 700 ps on a scan enable leaf (tenth pass 699 pins, 1,131 ps) | sign-off of e49dec5 |
| Top power, IR drop | 2.5% drop | 123.9 mW (estimate: SRAMs at their view and the stated 2 mW); **0.66% VDD, 0.80% VSS**, passes | sign-off of e49dec5, `power`, `ir` |
| Top SLVT share, channels | at most 25%, at most 12 um | 12.1%, 11.88 um | `make check-utilization`, fifth pass |
| Top scan shift | every chain shifts | 22 chains, no mismatch | `make check-scan-shift-top`, fifth pass |
| Top flat timing | 0 ps or better | func setup -116.9 ps at SS (484 endpoints); func hold -10.6 ps at SS and -31.8 ps at FF (569); shift hold -46.1 ps at SS and -61.2 ps at FF | `make check-flat-timing` on the netlists and parasitics of that sign-off |
| Top reset, four-state | no control output unknown | passes on both final netlists | `make check-reset-x-netlist`, fifth pass |
| Top sign-off | SIGNOFF PASS | SIGNOFF OPEN: 25 passed; open routing, slack, clocks, electrical | `signoff run signoff/mte.toml -j 8 --record` on the final database of e49dec5 |

## Open items

Each has its history in `runs/mte_backend.rst`; the figures are from the
sign-off of e49dec5 unless named.

- Top setup at SS: -121.2 ps over 512 endpoints. The worst paths cross
  the full channel between the partition row and the SRAM row (y of 142
  to 146 um): the ECO's setup round sized up cells there (AO22 cells of
  `u_fail`, inverters of the links) that the legalizer could place only
  north of the SRAM row, so its 10 um bound undid them. The channel needs
  room at placement, which takes a new pass.
- Congestion in that channel: overflow about 2,000 to 2,300 at every
  global route from the fifth pass to the tenth; 0 in the eleventh pass,
  whose placement keeps the channel at about half its rows.
- Top hold: -8.3 ps at FF in functional mode; shift mode -46.1 to
  -61.2 ps, on registers behind clock gates, which the chain's shift
  sessions time only since 02bdfbf (the signed database predates it).
  The ECO's final global and detailed route routes the clock nets again
  too and moves hold by 13 to 41 ps against the rounds' estimates; a
  second run of its shift round met a detoured clock net (hold -88.6 ps at
  FF) and was not taken. The clock nets' wires need to stay through that
  route.
- Flat timing against sign-off: at FF the flat check reads -31.8 ps of
  hold on paths from the partitions' registers into the top, where
  sign-off on the partition's views reads -8.3 ps. The fast view holds one
  delay per arc, about 34 ps later than the early arrival of flat timing
  on the worst path; a fast view with early arrivals needs the partition's
  views and sign-off again.
- Top clock trees (`make check-skew`): clk_host insertion 766.5 ps at SS
  against 600 ps, since the partitions' own insertion (426 ps) sets the
  top registers' padding; a lower partition insertion needs a partition
  rebuild. Skew 107 to 148 ps in clk_host and clk_seq, crossing skew 116
  to 176 ps.
- Top slew: 277 pins over 320 ps at SS, scan enable leaves and SRAM input
  wire buffers; one clock pin at 172.6 ps at TT.
- Routing: one M4 spacing marker between an SRAM net and `u_pc2`'s edge.
- Run time: a full top pass is about four hours on this machine, the ECO
  chain about two, and each detailed route at the top (about 35 GB) runs
  alone.
- One mutant survives at the top, and no port can show it: it holds the
  test enable of pseudo-channel 1's write-buffer clock gate high, so the
  buffer reloads on every edge from the partition's PRBS output register,
  which changes only when `wr_valid` loads the buffer anyway.

## Using the repository

You need the tools of the `chip` machine: OpenROAD-flow-scripts in
`$FLOW_HOME`, OpenROAD, Yosys with `read_slang`, Verilator 5, Icarus Verilog,
KLayout, and the `signoff` command, which is the project's sign-off. Only a
`SIGNOFF PASS` from it counts as signed off. `make model` also needs Debian's
`rumur`.

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: what CI runs (sign-off of RTL, bench, coverage and mutants on both levels, the partition flow through global placement, the early sign-off, the floorplan check, the bench) |
| `make bench` | every run of the testbench, ending with `N passed, N failed` |
| `make model` | the Murphi model of the reorder window (outside CI) |
| `make pc-place`, `make top-place` | each level through placement |
| `make pc-final` | the partition to GDS and abstract views |
| `make pc-release-views` | copy the partition's abstract views to `views/mte_pc`, which the top is built against (`make check-partition-views` compares them) |
| `make top-cts`, `make top-route`, `make top-final` | the top's clock tree, routing, and GDS with reports |
| `make top-grt-skew` | the flat skew check on the global route's parasitics, before detailed routing |
| `make top-eco` | the timing ECO on the routed top: five repair rounds, one global and one detailed route; `top-final` reads its database |
| `make top-routed-picture` | `runs/mte_routed.png` from the final DEF |
| `make checks` | the project's own checks (floorplan, utilization, reset X, scan shift, skew, flat timing) |
| `make check-cases` | each own check on its bad input, where it must fail |
| `make views`, `make reports` | the hand-off views and the timing and skew reports of both levels (`doc/views.rst`) |
| `make signoff` | every level to GDS, `signoff run` on each, the own checks, views and reports |

Make `build/` a link to a folder outside the checkout (for example under
`/var/cache`) before the first run.

## Documents

The specification is in `doc/` (reStructuredText): `specification.rst`,
`interface.rst` (ports, registers and cycle rules), `integration.rst` (for
the chip's integrator), `views.rst` (the hand-off views), `design_review.rst`
and `reorder_model.rst`. Run records are in `runs/`, with their table in
`runs/table.rst`; the history of the top's passes is in
`runs/mte_backend.rst`.
