include = "signoff/ssi.limits.toml"
design = "design.json"

# About 150,000 cells, so every tool gets three times its usual time
patience = 3

[files]
synth = "build/flow/results/asap7/ssi/base/1_2_yosys.v"
odb = "build/flow/results/asap7/ssi/base/6_final.odb"
gds = "build/flow/results/asap7/ssi/base/6_final.gds"

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.v"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched after placement and scan_en is held low in functional runs"

# Unread inputs
[[allow]]
what = "unread_input"
names = ["desc_data[78]", "desc_data[79]", "desc_data[80]", "desc_data[81]",
  "desc_data[82]", "desc_data[83]", "desc_data[84]", "desc_data[85]",
  "desc_data[86]", "desc_data[87]", "desc_data[88]", "desc_data[89]",
  "desc_data[90]", "desc_data[91]", "desc_data[92]", "desc_data[93]",
  "desc_data[94]", "desc_data[95]", "desc_data[96]", "desc_data[97]",
  "desc_data[98]", "desc_data[99]", "desc_data[100]", "desc_data[101]",
  "desc_data[102]", "desc_data[103]", "desc_data[104]", "desc_data[105]",
  "desc_data[106]", "desc_data[107]", "desc_data[108]", "desc_data[109]",
  "desc_data[110]", "desc_data[111]", "desc_data[112]", "desc_data[113]",
  "desc_data[114]", "desc_data[115]", "desc_data[116]", "desc_data[117]",
  "desc_data[118]", "desc_data[119]", "desc_data[120]", "desc_data[121]",
  "desc_data[122]", "desc_data[123]", "desc_data[124]", "desc_data[125]",
  "desc_data[126]", "desc_data[127]", "reg_addr[0]", "reg_addr[1]",
  "reg_wdata[4]", "reg_wdata[5]", "reg_wdata[6]", "reg_wdata[7]",
  "reg_wdata[8]", "reg_wdata[9]", "reg_wdata[10]", "reg_wdata[11]",
  "reg_wdata[12]", "reg_wdata[13]", "reg_wdata[14]", "reg_wdata[15]",
  "reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]",
  "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]",
  "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]",
  "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "the interface ignores the reserved descriptor bits 127:78, the low two address bits, and write data above bit 3, which no register holds"

# Hand-off views, committed from make views
[[rebuilt]]
committed = "views/ssi.lef"
built = "build/views/ssi.lef"

[[rebuilt]]
committed = "views/ssi_*.lib"
built = "build/views/ssi_*.lib"
