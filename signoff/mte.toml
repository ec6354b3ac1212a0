# Engine top level
include = ["signoff/mte.limits.toml", "signoff/mte_power.toml"]
design = "design.json"

[files]
synth = "build/mte/synth/1_synth.v"
odb = "build/mte/final/6_final.odb"
gds = "build/mte/final/6_final.gds"

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "mte_pc"
lef = "build/mte_pc/abstract/mte_pc.lef"
gds = "build/mte_pc/final/6_final.gds"
lib = { slow = "build/mte_pc/abstract/mte_pc_slow.lib", fast = "build/mte_pc/abstract/mte_pc_fast.lib", typical = "build/mte_pc/abstract/mte_pc_typical.lib" }

# Budgets of the ports that the specification leaves to the project: the
# scan ports in the functional mode, and every port in the shift mode.
# scan_en is held low in the functional mode and has no budget there.
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.3636]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.3636]

[[timing.port]]
name = "seq_phase"
modes = ["func"]
output_ns = [0.0, 0.3636]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[mode]]
name = "func"
sdc = ["constraints/mte_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mte_shift.sdc"]

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "core reset; both edges pass a two-flop synchronizer on clk_host, and no register resets asynchronously"

[[crossing]]
scheme = "reset"
from = ["hresetn"]
modes = ["func"]
reason = "fabric reset; both edges pass a two-flop synchronizer on hclk, and no register resets asynchronously"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and the top's own chains are stitched after synthesis; the RTL ties those scan_out bits low"

[[allow]]
what = "constant_output"
names = ["dfi_address[24]", "dfi_address[25]", "dfi_address[26]", "dfi_address[27]", "dfi_address[28]", "dfi_address[29]",
         "dfi_address[30]", "dfi_address[31]", "dfi_address[32]", "dfi_address[33]", "dfi_address[34]", "dfi_address[35]",
         "dfi_address[36]", "dfi_address[37]", "dfi_address[38]", "dfi_address[39]", "dfi_address[40]", "dfi_address[41]",
         "dfi_address[42]", "dfi_address[43]", "dfi_address[44]", "dfi_address[45]", "dfi_address[46]", "dfi_address[47]",
         "dfi_address[48]", "dfi_address[49]", "dfi_address[50]", "dfi_address[51]", "dfi_address[52]", "dfi_address[53]",
         "dfi_address[54]", "dfi_address[55]", "dfi_address[80]", "dfi_address[81]", "dfi_address[82]", "dfi_address[83]",
         "dfi_address[84]", "dfi_address[85]", "dfi_address[86]", "dfi_address[87]", "dfi_address[88]", "dfi_address[89]",
         "dfi_address[90]", "dfi_address[91]", "dfi_address[92]", "dfi_address[93]", "dfi_address[94]", "dfi_address[95]",
         "dfi_address[96]", "dfi_address[97]", "dfi_address[98]", "dfi_address[99]", "dfi_address[100]", "dfi_address[101]",
         "dfi_address[102]", "dfi_address[103]", "dfi_address[104]", "dfi_address[105]", "dfi_address[106]", "dfi_address[107]",
         "dfi_address[108]", "dfi_address[109]", "dfi_address[110]", "dfi_address[111]", "dfi_address[136]", "dfi_address[137]",
         "dfi_address[138]", "dfi_address[139]", "dfi_address[140]", "dfi_address[141]", "dfi_address[142]", "dfi_address[143]",
         "dfi_address[144]", "dfi_address[145]", "dfi_address[146]", "dfi_address[147]", "dfi_address[148]", "dfi_address[149]",
         "dfi_address[150]", "dfi_address[151]", "dfi_address[152]", "dfi_address[153]", "dfi_address[154]", "dfi_address[155]",
         "dfi_address[156]", "dfi_address[157]", "dfi_address[158]", "dfi_address[159]", "dfi_address[160]", "dfi_address[161]",
         "dfi_address[162]", "dfi_address[163]", "dfi_address[164]", "dfi_address[165]", "dfi_address[166]", "dfi_address[167]",
         "dfi_address[192]", "dfi_address[193]", "dfi_address[194]", "dfi_address[195]", "dfi_address[196]", "dfi_address[197]",
         "dfi_address[198]", "dfi_address[199]", "dfi_address[200]", "dfi_address[201]", "dfi_address[202]", "dfi_address[203]",
         "dfi_address[204]", "dfi_address[205]", "dfi_address[206]", "dfi_address[207]", "dfi_address[208]", "dfi_address[209]",
         "dfi_address[210]", "dfi_address[211]", "dfi_address[212]", "dfi_address[213]", "dfi_address[214]", "dfi_address[215]",
         "dfi_address[216]", "dfi_address[217]", "dfi_address[218]", "dfi_address[219]", "dfi_address[220]", "dfi_address[221]",
         "dfi_address[222]", "dfi_address[223]",
         "dfi_cs_n[2]", "dfi_cs_n[3]", "dfi_cs_n[4]", "dfi_cs_n[5]", "dfi_cs_n[6]", "dfi_cs_n[7]",
         "dfi_cs_n[8]", "dfi_cs_n[9]", "dfi_cs_n[10]", "dfi_cs_n[11]", "dfi_cs_n[12]", "dfi_cs_n[13]",
         "dfi_cs_n[14]", "dfi_cs_n[15]", "dfi_cs_n[16]", "dfi_cs_n[17]", "dfi_cs_n[20]", "dfi_cs_n[21]",
         "dfi_cs_n[22]", "dfi_cs_n[23]", "dfi_cs_n[24]", "dfi_cs_n[25]", "dfi_cs_n[26]", "dfi_cs_n[27]",
         "dfi_cs_n[28]", "dfi_cs_n[29]", "dfi_cs_n[30]", "dfi_cs_n[31]", "dfi_cs_n[34]", "dfi_cs_n[35]",
         "dfi_cs_n[36]", "dfi_cs_n[37]", "dfi_cs_n[38]", "dfi_cs_n[39]", "dfi_cs_n[40]", "dfi_cs_n[41]",
         "dfi_cs_n[42]", "dfi_cs_n[43]", "dfi_cs_n[44]", "dfi_cs_n[45]", "dfi_cs_n[46]", "dfi_cs_n[47]",
         "dfi_cs_n[48]", "dfi_cs_n[49]", "dfi_cs_n[52]", "dfi_cs_n[53]", "dfi_cs_n[54]", "dfi_cs_n[55]",
         "dfi_cs_n[56]", "dfi_cs_n[57]", "dfi_cs_n[58]", "dfi_cs_n[59]", "dfi_cs_n[60]", "dfi_cs_n[61]",
         "dfi_cs_n[62]", "dfi_cs_n[63]"]
reason = "CA bits and chip selects that no command drives: phases that carry no command, and the second CA word, which has 10 bits, keep every chip select high and CA 0 (doc/interface.rst, section Commands); each pseudo-channel drives 14 + 10 CA bits and two chip selects"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "the AHB slave tells NONSEQ from SEQ by nothing: every transfer with HTRANS[1] set is taken alone, so HTRANS[0] is not read"

# Clock domain crossings of the register bridge, after the specification's
# section Register bridge, which follows "Don't Forget the Protocol! A CDC
# Protocol Methodology to Avoid Bugs in Silicon" (slides "Correlation
# Challenge" and "Risks: Loss of Data").
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.u_ahb.bridge_request", "u_regs.acknowledge_q"]
reason = "request and acknowledge of the bridge's four-phase handshake, each through a two-flop synchronizer with no logic between the stages"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.u_reset_copy.value"]
reason = "the core reset state, synchronized into hclk so that the bridge's hclk side ends an access cut by the core reset with ERROR"

[[crossing]]
scheme = "reset"
from = ["u_clocks.u_host_reset_sync.sync_out"]
reason = "the synchronized fabric reset, synchronized again into the core domain, where it clears the bridge's handshake registers"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_ahb.bridge_write", "u_regs.u_ahb.bridge_write_data", "u_regs.u_ahb.bridge_address", "u_regs.u_ahb.bridge_outside"]
reason = "direction, write data, address and range flag are loaded before the request rises and held while the request or the synchronized acknowledge is high; the core side loads them on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.read_data_q", "u_regs.error_q"]
reason = "read data and response are loaded before the acknowledge rises and held while it is high; the hclk side loads them on the synchronized acknowledge"

[[crossing]]
scheme = "static"
from = ["u_pc*.record_data[40]", "u_pc*.record_data[41]", "u_pc*.record_data[42]", "u_pc*.record_data[43]",
        "u_pc*.record_data[44]"]
to = ["u_datapath.u_fail.g_entry[*].entry_q"]
reason = "bits 44:40 of each partition's fail record are the record's reserved field, tied low inside the partition, so its timing view gives them no arc"
