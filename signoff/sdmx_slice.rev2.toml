include = "signoff/sdmx_slice.limits.toml"
design = "build/rev/rev2/designs/sdmx_slice.json"

# The start database can be given as a copy: -D startdb=PATH.
[vars]
startdb = "build/sdmx_slice/final.odb"

[files]
synth = "build/rev/rev2/sdmx_slice/synth.v"
odb = "build/rev/rev2/sdmx_slice/final.odb"
gds = "build/rev/rev2/sdmx_slice/final.gds"

[[mode]]
name = "func"
sdc = ["flow/sdc/sdmx_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/sdmx_slice.shift.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["sim/fakeram7_64x28.sv"]

# Partition ports face port registers of the top across at most about 200 um of repeated M7,
# so each side keeps 400 ps of the cycle and the wires take the rest.
[[timing.port]]
name = "*"
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

# The flow swaps the flops for scan flops and stitches the chains after synthesis.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the flow's scan swap and stitch after synthesis"

# Every partition port has the width that the integration notes give it. The N2H requests always
# name the uplink destination (0x80) and the tags use only their low bits. A frame's metadata holds
# the host delivery fields in bits 0 to 14 and the tag control field for the push in bits 15 to 30:
# N2H frames leave the tag control field constant, the host destination does not read it, and
# the uplink destination reads only the tag control field.
[[allow]]
what = "constant_output"
names = ["lk_h2n_req_dest[7]", "lk_h2n_req_tag[3]", "lk_h2n_req_tag[4]", "lk_h2n_req_tag[5]",
  "lk_n2h_req_dest", "lk_n2h_req_tag[4]", "lk_n2h_req_tag[5]", "xs_n2h_tmeta[15]",
  "xs_n2h_tmeta[16]", "xs_n2h_tmeta[17]", "xs_n2h_tmeta[18]", "xs_n2h_tmeta[19]",
  "xs_n2h_tmeta[20]", "xs_n2h_tmeta[21]", "xs_n2h_tmeta[22]", "xs_n2h_tmeta[23]",
  "xs_n2h_tmeta[24]", "xs_n2h_tmeta[25]", "xs_n2h_tmeta[26]", "xs_n2h_tmeta[27]",
  "xs_n2h_tmeta[28]", "xs_n2h_tmeta[29]", "xs_n2h_tmeta[30]"]
reason = "fields that the N2H source never sets: the fixed uplink destination, the unused tag bits and the tag control field"

[[allow]]
what = "unread_input"
names = ["lk_h2n_rsp_tag[3]", "lk_h2n_rsp_tag[4]", "lk_h2n_rsp_tag[5]", "lk_n2h_rsp_tag[4]",
  "lk_n2h_rsp_tag[5]", "xd_host_tmeta[15]", "xd_host_tmeta[16]", "xd_host_tmeta[17]",
  "xd_host_tmeta[18]", "xd_host_tmeta[19]", "xd_host_tmeta[20]", "xd_host_tmeta[21]",
  "xd_host_tmeta[22]", "xd_host_tmeta[23]", "xd_host_tmeta[24]", "xd_host_tmeta[25]",
  "xd_host_tmeta[26]", "xd_host_tmeta[27]", "xd_host_tmeta[28]", "xd_host_tmeta[29]",
  "xd_host_tmeta[30]", "xd_upl_tmeta[0]", "xd_upl_tmeta[1]", "xd_upl_tmeta[2]", "xd_upl_tmeta[3]",
  "xd_upl_tmeta[4]", "xd_upl_tmeta[5]", "xd_upl_tmeta[6]", "xd_upl_tmeta[7]", "xd_upl_tmeta[8]",
  "xd_upl_tmeta[9]", "xd_upl_tmeta[10]", "xd_upl_tmeta[11]", "xd_upl_tmeta[12]",
  "xd_upl_tmeta[13]", "xd_upl_tmeta[14]"]
reason = "fields that the receiver does not use: the unused response tag bits, the tag control field at the host and the delivery fields at the uplink"

# The change is a patch of the base revision's routed database. The TPID_ALT flop joins an
# existing leaf of the clock tree.
[frozen]
start = "$startdb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["u_cfg.tpid_alt*", "spare_cfg_flop0",
  "_70058_", "_70059_", "_70060_", "_70064_", "_70065_", "_70066_", "_70067_", "_70068_",
  "_70069_", "_70070_", "_70071_", "_70072_", "_70073_", "_70074_", "_70075_", "_70076_",
  "_70077_", "_70078_", "_84451_", "_84453_", "place9466"]
reason = "an ECO on the routed slice: ports, pins, SRAMs and every other placed cell stay; the spare flop spare_cfg_flop0 becomes the TPID_ALT enable (u_cfg.tpid_alt) on the clock leaf that it had, and the patch removes the 21 gates of the old cones that it leaves without load (_70058_ to _70060_, _70064_ to _70078_, _84451_, _84453_, place9466); its new gates (eco_tpid_*) fill free sites"

[[goal]]
figure = "eco_cells"
value = "cells_added + cells_moved"
max = 250
