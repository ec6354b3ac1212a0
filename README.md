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

- `mte_pc`: SIGNOFF PASS, 28 checks, from `signoff run
  signoff/mte_pc.toml -j 4` on the final database that `make` built at
  aefb6cd, with the figures recorded at a7566e2 (+17.3 ps setup, +9.8 ps
  hold). Its views are released in `views/mte_pc` (686fc6e) and the top is
  built on them.
- `mte`: SIGNOFF OPEN, 25 checks passing (crossings, constraints, DRC,
  LVS, IR drop, power, mutants and the bench among them), open `slack`,
  `electrical`, `clocks` and `routing` (two M6 markers at one place), from
  `signoff run signoff/mte.toml -j 12 --record` at 5f8a689 on the final
  database that `make -k -j 2 pc-final top-final` built from an empty
  build folder at aefb6cd, after the ECO. The run record is
  `runs/mte_backend.rst` ("Thirteenth pass").

The thirteenth pass repeated the twelfth pass's figures at every stage up
to the ECO; the sign-off and `runs/signoff.csv` now read the ECO's final
database, which `make` builds, where they read the routed database before
the ECO, finished by hand. The picture above is drawn from that final
database. The flat skew and flat timing rows below still come from
e49dec5, since `make check-skew` and `make check-flat-timing` were not run
on the later passes.

RTL freeze is at fff1bdf. Figures that rest on the SRAMs' typical-only
model or on the partition's abstract are estimates. `signoff/pending`
lists every open sign-off item with its figure.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Partition sign-off | SIGNOFF PASS | **SIGNOFF PASS**, 28 checks passed, record included | `signoff run signoff/mte_pc.toml` at aefb6cd (thirteenth pass) |
| Partition setup and hold, 5% OCV | 0 ps or better | +17.3 ps setup at SS, +9.8 ps hold (shift at FF) | same run |
| Partition IR drop | 0.5% | 0.17% (1.19 mV) | same run |
| Partition size | about 24,500 cells | 12,784 logic cells, 3,298 um2 of cells (`runs/mte_pc_synthesis.rst` has the unit-by-unit count) | same run |
| Check rate, port to `dfi_rd_fail` | 100%, at most 11 cycles | 100%, 8 cycles | bench `test=workload` |
| Mutants | 26 of 30, 14 of 20 | top 29 of 30 and 20 of 20, partition 30 of 30 and 20 of 20 | `signoff run --only mutants` at 9211832 |
| Top size | about 15,000 own cells (limit 30,000 by 1.5, buffers and ties aside) | 47,331 own cells after synthesis, 42,260 without buffers and ties (`runs/mte_synthesis.rst` has the unit-by-unit count); 68,163 routed, 9,775.7 um2 of cells | sign-off of 5f8a689 (thirteenth pass, final database after the ECO), `size` passes |
| Top outline | 52% start, 1.6:1 | die 314.928 x 198.180 um (62,412.4 um2); 56.2% placed, 60.0% routed (figure) | `make check-utilization`, fifth pass |
| Top routing | no overflow, routed | overflow 0 at global route; the ECO's last detailed route ends with 2 markers at one place (one M6 spacing and one M6 end-of-line spacing, net `pc_exp_data[1274]` against `u_pc3`'s edge), 958,760 um of wire | sign-off of 5f8a689 (thirteenth pass, final database after the ECO), `routing` open |
| Top setup, SS | 0 ps or better | -62.5 ps, 173 endpoints, worst into an SRAM's write data (estimate: SRAM view); before the ECO -90.0 ps, 516 (twelfth pass); setup at TT and FF passes | sign-off of 5f8a689 (thirteenth pass, final database after the ECO) |
| Top hold | 0 ps or better | functional -13.8 ps at FF (4 endpoints), passes at SS and TT; shift mode -0.6 ps at TT (1) and -21.6 ps at FF (11), passes at SS; before the ECO -30.5 and -68.9 ps at FF (twelfth pass) | sign-off of 5f8a689 (thirteenth pass, final database after the ECO) |
| Top clock trees, flat | skew 100 ps, insertion 600 ps (clk_host), 714 ps | at SS: clk_host skew 148.1 ps and insertion 766.5 ps, clk_seq 123.1 ps and 710.5 ps, clk_rank 60.2 ps and 734.3 ps, crossing skew 162.1 to 176.0 ps; at FF 6 of 11 items miss | `make check-skew` on the netlists and parasitics of the sign-off of e49dec5 |
| Top port registers, clock slew | 45.5 ps, 60 ps at TT | one clk_host port register (`u_clocks` `seq_phase`) 97.7 ps from the mean at SS; 57 clock pins over 60 ps at TT, worst 79.3 ps | sign-off of 5f8a689 (thirteenth pass, final database after the ECO) |
| Top slew | 320 ps | 83 pins over at SS (37 at TT, 30 at FF), worst 642.9 ps on a scan enable leaf | sign-off of 5f8a689 (thirteenth pass, final database after the ECO) |
| Top power, IR drop | 2.5% drop | 122.9 mW (estimate: SRAMs at their view and the stated 2 mW); **0.65% VDD, 0.87% VSS**, passes | sign-off of 5f8a689 (thirteenth pass, final database after the ECO), `power`, `ir` |
| Top SLVT share, channels | at most 25%, at most 12 um | 12.1%, 11.88 um | `make check-utilization`, fifth pass |
| Top scan shift | every chain shifts | 22 chains, no mismatch | `make check-scan-shift-top`, fifth pass |
| Top flat timing | 0 ps or better | func setup -116.9 ps at SS (484 endpoints); func hold -10.6 ps at SS and -31.8 ps at FF (569); shift hold -46.1 ps at SS and -61.2 ps at FF | `make check-flat-timing` on the netlists and parasitics of the sign-off of e49dec5 |
| Top reset, four-state | no control output unknown | passes on both final netlists | `make check-reset-x-netlist`, fifth pass |
| Top sign-off | SIGNOFF PASS | SIGNOFF OPEN: 25 passed; open slack, clocks, electrical, routing | `signoff run signoff/mte.toml -j 12 --record` at 5f8a689 on the final database that `make` built at aefb6cd (thirteenth pass) |

## Open items

Each has its history in `runs/mte_backend.rst`; the figures are from the
sign-off of e49dec5 unless named (the thirteenth pass's are in the table
above).

- Top setup at SS: -62.5 ps over 173 endpoints on the thirteenth pass's
  final database, worst from `u_regs`' store holding register into an
  SRAM's write data (an estimate on the SRAM's typical-only view); only
  the worst paths of that database have been read. On e49dec5
  (-121.2 ps over 512 endpoints) the worst paths crossed
  the full channel between the partition row and the SRAM row (y of 142
  to 146 um): the ECO's setup round sized up cells there (AO22 cells of
  `u_fail`, inverters of the links) that the legalizer could place only
  north of the SRAM row, so its 10 um bound undid them. The channel needs
  room at placement, which takes a new pass.
- Congestion in that channel: overflow about 2,000 to 2,300 at every
  global route from the fifth pass to the tenth; 0 in the eleventh pass,
  whose placement keeps the channel at about half its rows.
- Top hold: on the thirteenth pass's final database -13.8 ps at FF in
  functional mode (4 endpoints) and -21.6 ps at FF in shift mode (11).
  On e49dec5: -8.3 ps at FF in functional mode; shift mode -46.1 to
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
- Top slew: 83 pins over 320 ps at SS on the thirteenth pass's final
  database, worst 642.9 ps on a scan enable leaf (e49dec5: 277 pins, scan
  enable leaves and SRAM input wire buffers; one clock pin at 172.6 ps at
  TT).
- Routing: the ECO's last detailed route on the thirteenth pass ends after
  6 rounds with two M6 markers at one place, a spacing and an end-of-line
  spacing marker between net `pc_exp_data[1274]` and `u_pc3`'s edge at
  (234.36, 132.75) um; `signoff/pending` lists both. The routed database
  before the ECO has none (twelfth pass), and the tenth pass's ECO left
  one M4 spacing marker between an SRAM net and `u_pc2`'s edge.
- Run time: `make -k -j 2 pc-final top-final` from an empty build took
  4 hours 24 minutes on the thirteenth pass (15 cores), the ECO chain
  66 minutes of it, and each detailed route at the top (about 34 GB)
  runs alone.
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
