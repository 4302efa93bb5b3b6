# Release 1.2 top: the routed release 1.1 top after the recovery ECO, with its spare cells
include = "signoff/dba_top.limits.toml"
design = "designs/dba_top_eco.json"
patience = 3

[files]
synth = "build/eco/tile_count/synth/synth.v"
def = "build/eco/recovery/top/final.def"
gds = "build/eco/recovery/top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/dba_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dba_top.sdc"]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "dba_tile"
lef = "build/flow/tile/abstract/dba_tile.lef"
gds = "build/flow/tile/final.gds"
lib = { slow = "build/flow/tile/abstract/dba_tile_ss.lib", typical = "build/flow/tile/abstract/dba_tile_tt.lib", fast = "build/flow/tile/abstract/dba_tile_ff.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

[[allow]]
what = "unread_input"
names = ["load_data[12]", "load_data[13]", "load_data[14]", "load_data[15]", "load_data[28]", "load_data[29]", "load_data[30]", "load_data[31]", "load_data[44]", "load_data[45]", "load_data[46]", "load_data[47]", "load_data[60]", "load_data[61]", "load_data[62]", "load_data[63]", "load_data[76]", "load_data[77]", "load_data[78]", "load_data[79]", "load_data[92]", "load_data[93]", "load_data[94]", "load_data[95]", "load_data[108]", "load_data[109]", "load_data[110]", "load_data[111]", "load_data[124]", "load_data[125]", "load_data[126]", "load_data[127]"]
reason = "the block reads bits 11:0 of each 16-bit load lane and ignores bits 15:12, as the specification states"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the core reset input is asynchronous and enters the two-flop reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
modes = ["func"]
reason = "the ring reset input is asynchronous and enters the two-flop reset synchronizer"

[power]
workload = "test=workload,case=workload,cases=cases"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"
# The SoC feeds the M9 straps through 16 um bumps on a 25 um checkerboard, VDD and VSS
# alternating (each rail's bumps 50 um apart along a row); make build/flow/top/bumps.toml
# lists the straps under each bump.
sources.VDD = [["M9", 24.760, 27.270], ["M9", 24.760, 33.270], ["M9", 24.760, 39.270], ["M9", 24.760, 77.270], ["M9", 24.760, 83.270], ["M9", 24.760, 89.270], ["M9", 24.760, 127.270], ["M9", 24.760, 133.270], ["M9", 24.760, 139.270], ["M9", 24.760, 177.270], ["M9", 24.760, 183.270], ["M9", 24.760, 189.270], ["M9", 56.760, 2.270], ["M9", 56.760, 8.270], ["M9", 56.760, 14.270], ["M9", 56.760, 52.270], ["M9", 56.760, 58.270], ["M9", 56.760, 64.270], ["M9", 56.760, 102.270], ["M9", 56.760, 108.270], ["M9", 56.760, 114.270], ["M9", 56.760, 152.270], ["M9", 56.760, 158.270], ["M9", 56.760, 164.270], ["M9", 56.760, 202.270], ["M9", 56.760, 208.270], ["M9", 56.760, 214.270], ["M9", 72.760, 27.270], ["M9", 72.760, 33.270], ["M9", 72.760, 39.270], ["M9", 72.760, 77.270], ["M9", 72.760, 83.270], ["M9", 72.760, 89.270], ["M9", 72.760, 127.270], ["M9", 72.760, 133.270], ["M9", 72.760, 139.270], ["M9", 72.760, 177.270], ["M9", 72.760, 183.270], ["M9", 72.760, 189.270], ["M9", 104.760, 2.270], ["M9", 104.760, 8.270], ["M9", 104.760, 14.270], ["M9", 104.760, 52.270], ["M9", 104.760, 58.270], ["M9", 104.760, 64.270], ["M9", 104.760, 102.270], ["M9", 104.760, 108.270], ["M9", 104.760, 114.270], ["M9", 104.760, 152.270], ["M9", 104.760, 158.270], ["M9", 104.760, 164.270], ["M9", 104.760, 202.270], ["M9", 104.760, 208.270], ["M9", 104.760, 214.270], ["M9", 120.760, 27.270], ["M9", 120.760, 33.270], ["M9", 120.760, 39.270], ["M9", 120.760, 77.270], ["M9", 120.760, 83.270], ["M9", 120.760, 89.270], ["M9", 120.760, 127.270], ["M9", 120.760, 133.270], ["M9", 120.760, 139.270], ["M9", 120.760, 177.270], ["M9", 120.760, 183.270], ["M9", 120.760, 189.270], ["M9", 152.760, 2.270], ["M9", 152.760, 8.270], ["M9", 152.760, 14.270], ["M9", 152.760, 52.270], ["M9", 152.760, 58.270], ["M9", 152.760, 64.270], ["M9", 152.760, 102.270], ["M9", 152.760, 108.270], ["M9", 152.760, 114.270], ["M9", 152.760, 152.270], ["M9", 152.760, 158.270], ["M9", 152.760, 164.270], ["M9", 152.760, 202.270], ["M9", 152.760, 208.270], ["M9", 152.760, 214.270], ["M9", 184.760, 27.270], ["M9", 184.760, 33.270], ["M9", 184.760, 39.270], ["M9", 168.760, 27.270], ["M9", 168.760, 33.270], ["M9", 168.760, 39.270], ["M9", 184.760, 77.270], ["M9", 184.760, 83.270], ["M9", 184.760, 89.270], ["M9", 168.760, 77.270], ["M9", 168.760, 83.270], ["M9", 168.760, 89.270], ["M9", 184.760, 127.270], ["M9", 184.760, 133.270], ["M9", 184.760, 139.270], ["M9", 168.760, 127.270], ["M9", 168.760, 133.270], ["M9", 168.760, 139.270], ["M9", 184.760, 177.270], ["M9", 184.760, 183.270], ["M9", 184.760, 189.270], ["M9", 168.760, 177.270], ["M9", 168.760, 183.270], ["M9", 168.760, 189.270], ["M9", 200.760, 2.270], ["M9", 200.760, 8.270], ["M9", 200.760, 14.270], ["M9", 200.760, 52.270], ["M9", 200.760, 58.270], ["M9", 200.760, 64.270], ["M9", 200.760, 102.270], ["M9", 200.760, 108.270], ["M9", 200.760, 114.270], ["M9", 200.760, 152.270], ["M9", 200.760, 158.270], ["M9", 200.760, 164.270], ["M9", 200.760, 202.270], ["M9", 200.760, 208.270], ["M9", 200.760, 214.270], ["M9", 232.760, 27.270], ["M9", 232.760, 33.270], ["M9", 232.760, 39.270], ["M9", 232.760, 77.270], ["M9", 232.760, 83.270], ["M9", 232.760, 89.270], ["M9", 232.760, 127.270], ["M9", 232.760, 133.270], ["M9", 232.760, 139.270], ["M9", 232.760, 177.270], ["M9", 232.760, 183.270], ["M9", 232.760, 189.270], ["M9", 248.760, 2.270], ["M9", 248.760, 8.270], ["M9", 248.760, 14.270], ["M9", 248.760, 52.270], ["M9", 248.760, 58.270], ["M9", 248.760, 64.270], ["M9", 248.760, 102.270], ["M9", 248.760, 108.270], ["M9", 248.760, 114.270], ["M9", 248.760, 152.270], ["M9", 248.760, 158.270], ["M9", 248.760, 164.270], ["M9", 248.760, 202.270], ["M9", 248.760, 208.270], ["M9", 248.760, 214.270], ["M9", 280.760, 27.270], ["M9", 280.760, 33.270], ["M9", 280.760, 39.270], ["M9", 280.760, 77.270], ["M9", 280.760, 83.270], ["M9", 280.760, 89.270], ["M9", 280.760, 127.270], ["M9", 280.760, 133.270], ["M9", 280.760, 139.270], ["M9", 280.760, 177.270], ["M9", 280.760, 183.270], ["M9", 280.760, 189.270]]
sources.VSS = [["M9", 22.160, 2.270], ["M9", 22.160, 8.270], ["M9", 22.160, 14.270], ["M9", 22.160, 52.270], ["M9", 22.160, 58.270], ["M9", 22.160, 64.270], ["M9", 22.160, 102.270], ["M9", 22.160, 108.270], ["M9", 22.160, 114.270], ["M9", 22.160, 152.270], ["M9", 22.160, 158.270], ["M9", 22.160, 164.270], ["M9", 22.160, 202.270], ["M9", 22.160, 208.270], ["M9", 22.160, 214.270], ["M9", 54.160, 27.270], ["M9", 54.160, 33.270], ["M9", 54.160, 39.270], ["M9", 54.160, 77.270], ["M9", 54.160, 83.270], ["M9", 54.160, 89.270], ["M9", 54.160, 127.270], ["M9", 54.160, 133.270], ["M9", 54.160, 139.270], ["M9", 54.160, 177.270], ["M9", 54.160, 183.270], ["M9", 54.160, 189.270], ["M9", 70.160, 2.270], ["M9", 70.160, 8.270], ["M9", 70.160, 14.270], ["M9", 70.160, 52.270], ["M9", 70.160, 58.270], ["M9", 70.160, 64.270], ["M9", 70.160, 102.270], ["M9", 70.160, 108.270], ["M9", 70.160, 114.270], ["M9", 70.160, 152.270], ["M9", 70.160, 158.270], ["M9", 70.160, 164.270], ["M9", 70.160, 202.270], ["M9", 70.160, 208.270], ["M9", 70.160, 214.270], ["M9", 102.160, 27.270], ["M9", 102.160, 33.270], ["M9", 102.160, 39.270], ["M9", 102.160, 77.270], ["M9", 102.160, 83.270], ["M9", 102.160, 89.270], ["M9", 102.160, 127.270], ["M9", 102.160, 133.270], ["M9", 102.160, 139.270], ["M9", 102.160, 177.270], ["M9", 102.160, 183.270], ["M9", 102.160, 189.270], ["M9", 134.160, 2.270], ["M9", 134.160, 8.270], ["M9", 134.160, 14.270], ["M9", 118.160, 2.270], ["M9", 118.160, 8.270], ["M9", 118.160, 14.270], ["M9", 134.160, 52.270], ["M9", 134.160, 58.270], ["M9", 134.160, 64.270], ["M9", 118.160, 52.270], ["M9", 118.160, 58.270], ["M9", 118.160, 64.270], ["M9", 134.160, 102.270], ["M9", 134.160, 108.270], ["M9", 134.160, 114.270], ["M9", 118.160, 102.270], ["M9", 118.160, 108.270], ["M9", 118.160, 114.270], ["M9", 134.160, 152.270], ["M9", 134.160, 158.270], ["M9", 134.160, 164.270], ["M9", 118.160, 152.270], ["M9", 118.160, 158.270], ["M9", 118.160, 164.270], ["M9", 134.160, 202.270], ["M9", 134.160, 208.270], ["M9", 134.160, 214.270], ["M9", 118.160, 202.270], ["M9", 118.160, 208.270], ["M9", 118.160, 214.270], ["M9", 150.160, 27.270], ["M9", 150.160, 33.270], ["M9", 150.160, 39.270], ["M9", 150.160, 77.270], ["M9", 150.160, 83.270], ["M9", 150.160, 89.270], ["M9", 150.160, 127.270], ["M9", 150.160, 133.270], ["M9", 150.160, 139.270], ["M9", 150.160, 177.270], ["M9", 150.160, 183.270], ["M9", 150.160, 189.270], ["M9", 182.160, 2.270], ["M9", 182.160, 8.270], ["M9", 182.160, 14.270], ["M9", 182.160, 52.270], ["M9", 182.160, 58.270], ["M9", 182.160, 64.270], ["M9", 182.160, 102.270], ["M9", 182.160, 108.270], ["M9", 182.160, 114.270], ["M9", 182.160, 152.270], ["M9", 182.160, 158.270], ["M9", 182.160, 164.270], ["M9", 182.160, 202.270], ["M9", 182.160, 208.270], ["M9", 182.160, 214.270], ["M9", 198.160, 27.270], ["M9", 198.160, 33.270], ["M9", 198.160, 39.270], ["M9", 198.160, 77.270], ["M9", 198.160, 83.270], ["M9", 198.160, 89.270], ["M9", 198.160, 127.270], ["M9", 198.160, 133.270], ["M9", 198.160, 139.270], ["M9", 198.160, 177.270], ["M9", 198.160, 183.270], ["M9", 198.160, 189.270], ["M9", 230.160, 2.270], ["M9", 230.160, 8.270], ["M9", 230.160, 14.270], ["M9", 230.160, 52.270], ["M9", 230.160, 58.270], ["M9", 230.160, 64.270], ["M9", 230.160, 102.270], ["M9", 230.160, 108.270], ["M9", 230.160, 114.270], ["M9", 230.160, 152.270], ["M9", 230.160, 158.270], ["M9", 230.160, 164.270], ["M9", 230.160, 202.270], ["M9", 230.160, 208.270], ["M9", 230.160, 214.270], ["M9", 246.160, 27.270], ["M9", 246.160, 33.270], ["M9", 246.160, 39.270], ["M9", 246.160, 77.270], ["M9", 246.160, 83.270], ["M9", 246.160, 89.270], ["M9", 246.160, 127.270], ["M9", 246.160, 133.270], ["M9", 246.160, 139.270], ["M9", 246.160, 177.270], ["M9", 246.160, 183.270], ["M9", 246.160, 189.270], ["M9", 278.160, 2.270], ["M9", 278.160, 8.270], ["M9", 278.160, 14.270], ["M9", 278.160, 52.270], ["M9", 278.160, 58.270], ["M9", 278.160, 64.270], ["M9", 278.160, 102.270], ["M9", 278.160, 108.270], ["M9", 278.160, 114.270], ["M9", 278.160, 152.270], ["M9", 278.160, 158.270], ["M9", 278.160, 164.270], ["M9", 278.160, 202.270], ["M9", 278.160, 208.270], ["M9", 278.160, 214.270]]

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.u_config_sender.request", "u_ring_node.u_config_receiver.acknowledge", "u_ring_node.u_status_sender.request", "u_ring_node.u_status_receiver.acknowledge"]
reason = "four-phase request and acknowledge of the configuration and status handshakes, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.u_config_sender.held_data"]
to = ["u_ring_node.core_separate_x", "u_ring_node.restart_pulse", "u_ring_node.clear_pulse"]
reason = "configuration held stable while the request is high, taken only after the synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.u_status_sender.held_data"]
to = ["u_ring_node.status_copy", "u_ring_node.count_copy"]
reason = "status and tile count held stable while the request is high, taken only after the synchronized request rises"

# Against the routed release 1.1 top: its ports, pins, pin order, outline and clock tree stay,
# and no kept cell moves. The ECO removes only cells that the scan order or the hold step freed
# (flow/recover/order.tcl and hold.tcl list them in recover_removed_order.txt and
# recover_removed_hold.txt); the list below is printed from those by flow/recover/frozen_except.py.
# The spare flops are new sinks of the clock tree.
[frozen]
start = "build/eco/tile_count/top/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = [
    # design-repair buffers: 183 cells that served only a scan hop that the new order changed
    "load_slew1097", "load_slew1098", "load_slew1099", "load_slew1101", "load_slew1102", "load_slew1103",
    "load_slew1104", "load_slew1106", "load_slew1107", "load_slew1108", "load_slew1109", "load_slew1111",
    "load_slew1112", "load_slew1113", "load_slew1114", "load_slew1115", "load_slew1117", "load_slew1118",
    "load_slew1127", "load_slew1129", "load_slew1130", "load_slew1131", "load_slew1133", "load_slew1134",
    "load_slew1135", "load_slew1136", "load_slew1138", "load_slew1139", "load_slew1171", "load_slew1172",
    "load_slew1173", "load_slew1177", "load_slew1178", "load_slew1180", "load_slew1181", "load_slew1182",
    "load_slew1183", "load_slew1194", "load_slew1195", "load_slew1196", "load_slew1197", "load_slew1203",
    "load_slew1204", "load_slew1205", "load_slew1207", "load_slew1213", "load_slew1214", "load_slew1218",
    "load_slew1219", "load_slew1220", "load_slew1224", "load_slew1225", "load_slew1226", "load_slew1227",
    "load_slew1230", "load_slew1231", "load_slew1232", "load_slew1234", "load_slew1235", "load_slew1236",
    "load_slew1238", "load_slew1240", "load_slew1241", "load_slew1242", "load_slew1244", "load_slew1247",
    "load_slew1249", "load_slew1250", "load_slew1254", "load_slew1257", "load_slew1258", "load_slew1260",
    "load_slew1267", "load_slew1269", "load_slew1270", "load_slew1297", "load_slew1298", "load_slew1299",
    "load_slew1305", "load_slew1307", "load_slew1308", "load_slew1309", "load_slew1311", "load_slew1314",
    "load_slew1316", "load_slew1318", "load_slew15659", "load_slew15663", "load_slew15664", "load_slew15704",
    "load_slew15705", "load_slew15706", "load_slew15709", "load_slew15710", "load_slew15715", "load_slew15720",
    "load_slew15737", "load_slew15738", "load_slew15744", "load_slew15747", "load_slew15748", "load_slew15750",
    "load_slew15757", "load_slew15769", "load_slew15777", "load_slew15778", "load_slew15780", "load_slew15782",
    "load_slew15791", "load_slew15800", "load_slew15826", "load_slew15831", "load_slew15845", "load_slew15849",
    "load_slew15854", "load_slew15857", "load_slew15860", "load_slew15862", "load_slew15863", "load_slew15867",
    "load_slew15871", "load_slew15873", "load_slew15881", "load_slew15892", "load_slew15894", "load_slew15895",
    "load_slew15898", "load_slew15901", "load_slew15903", "load_slew15905", "load_slew15909", "load_slew15910",
    "load_slew15915", "load_slew16060", "load_slew16069", "load_slew16070", "load_slew16077", "load_slew16247",
    "load_slew16251", "load_slew16443", "load_slew16522", "load_slew16523", "load_slew16527", "load_slew16824",
    "load_slew16963", "load_slew16965", "load_slew17828", "load_slew422", "load_slew423", "load_slew424",
    "load_slew426", "load_slew429", "load_slew430", "load_slew431", "load_slew433", "max_length1119",
    "max_length1120", "max_length1121", "max_length1123", "max_length1124", "max_length1125", "max_length1126",
    "max_length1140", "max_length1141", "max_length1142", "max_length1143", "max_length1144", "max_length1145",
    "max_length1146", "max_length1147", "max_length1148", "max_length1149", "max_length1185", "max_length1186",
    "max_length1200", "max_length1301", "max_length15660", "max_length15662", "max_length15665", "max_length16526",
    "max_length16968", "max_length17302", "max_length17666",
    # hold buffers: 1229 cells that served only a scan hop that the new order changed
    "hold11136", "hold13839", "hold13840", "hold13841", "hold13842", "hold13843",
    "hold13844", "hold13845", "hold13846", "hold13847", "hold13848", "hold13849",
    "hold13850", "hold13851", "hold13852", "hold13853", "hold13854", "hold13856",
    "hold13857", "hold13858", "hold13859", "hold13860", "hold13861", "hold13862",
    "hold13863", "hold13864", "hold13865", "hold13866", "hold13869", "hold13870",
    "hold14411", "hold14412", "hold14413", "hold14414", "hold14415", "hold14416",
    "hold14417", "hold14418", "hold14433", "hold14434", "hold14439", "hold14440",
    "hold14441", "hold14442", "hold14443", "hold14444", "hold14445", "hold14446",
    "hold14447", "hold14448", "hold14449", "hold14450", "hold14469", "hold14470",
    "hold14471", "hold14472", "hold14473", "hold14474", "hold14475", "hold14476",
    "hold14479", "hold14480", "hold14483", "hold14484", "hold14485", "hold14486",
    "hold14487", "hold14488", "hold14489", "hold14490", "hold14493", "hold14494",
    "hold14495", "hold14496", "hold14497", "hold14498", "hold14499", "hold14500",
    "hold14501", "hold14502", "hold14503", "hold14504", "hold14505", "hold14506",
    "hold14509", "hold14510", "hold14517", "hold14518", "hold14519", "hold14520",
    "hold14521", "hold14522", "hold14523", "hold14524", "hold14525", "hold14526",
    "hold14527", "hold14528", "hold14529", "hold14530", "hold14535", "hold14536",
    "hold14537", "hold14538", "hold14539", "hold14540", "hold14541", "hold14542",
    "hold14543", "hold14544", "hold14545", "hold14546", "hold14547", "hold14548",
    "hold14549", "hold14550", "hold14551", "hold14552", "hold14553", "hold14554",
    "hold14555", "hold14556", "hold14557", "hold14558", "hold14559", "hold14560",
    "hold14561", "hold14562", "hold14565", "hold14566", "hold14569", "hold14570",
    "hold14571", "hold14572", "hold14573", "hold14574", "hold14575", "hold14576",
    "hold14577", "hold14578", "hold14579", "hold14580", "hold14581", "hold14582",
    "hold14583", "hold14584", "hold14585", "hold14586", "hold14587", "hold14588",
    "hold14589", "hold14590", "hold14591", "hold14592", "hold14593", "hold14594",
    "hold14595", "hold14596", "hold14597", "hold14600", "hold14601", "hold14602",
    "hold14603", "hold14604", "hold14605", "hold14606", "hold14609", "hold14610",
    "hold14611", "hold14612", "hold14613", "hold14614", "hold14615", "hold14616",
    "hold14617", "hold14618", "hold14619", "hold14620", "hold14621", "hold14622",
    "hold14623", "hold14624", "hold14625", "hold14626", "hold14627", "hold14628",
    "hold14629", "hold14630", "hold14631", "hold14632", "hold14633", "hold14634",
    "hold14635", "hold14636", "hold14637", "hold14638", "hold14639", "hold14640",
    "hold14641", "hold14642", "hold14643", "hold14644", "hold14645", "hold14646",
    "hold14647", "hold14648", "hold14649", "hold14650", "hold14651", "hold14652",
    "hold14653", "hold14654", "hold14655", "hold14656", "hold14657", "hold14658",
    "hold14659", "hold14660", "hold14661", "hold14662", "hold14663", "hold14664",
    "hold14665", "hold14666", "hold14667", "hold14668", "hold14669", "hold14670",
    "hold14671", "hold14672", "hold14673", "hold14674", "hold14675", "hold14676",
    "hold14677", "hold14678", "hold14679", "hold14680", "hold14681", "hold14682",
    "hold14683", "hold14684", "hold14685", "hold14686", "hold14687", "hold14688",
    "hold14689", "hold14690", "hold14691", "hold14692", "hold14694", "hold14695",
    "hold14696", "hold14697", "hold14698", "hold14699", "hold14700", "hold14701",
    "hold14702", "hold14703", "hold14704", "hold14705", "hold14706", "hold14707",
    "hold14708", "hold14709", "hold14710", "hold14711", "hold14713", "hold14714",
    "hold14715", "hold14716", "hold14717", "hold14718", "hold14719", "hold14720",
    "hold14722", "hold14723", "hold14724", "hold14725", "hold14726", "hold14727",
    "hold14728", "hold14730", "hold14731", "hold14732", "hold14733", "hold14734",
    "hold14735", "hold14736", "hold14737", "hold14738", "hold14739", "hold14740",
    "hold14741", "hold14743", "hold14744", "hold14745", "hold14746", "hold14747",
    "hold14748", "hold14749", "hold14750", "hold14752", "hold14753", "hold14754",
    "hold14755", "hold14756", "hold14757", "hold14758", "hold14759", "hold14760",
    "hold14761", "hold14762", "hold14763", "hold14764", "hold14765", "hold14766",
    "hold14767", "hold14768", "hold14769", "hold14770", "hold14771", "hold14773",
    "hold14774", "hold14777", "hold14778", "hold14779", "hold14780", "hold14781",
    "hold14783", "hold14784", "hold14788", "hold14789", "hold14790", "hold14791",
    "hold14792", "hold14794", "hold14795", "hold14796", "hold14797", "hold14799",
    "hold14801", "hold14802", "hold14803", "hold14804", "hold14805", "hold14806",
    "hold14807", "hold14809", "hold14810", "hold14811", "hold14812", "hold14813",
    "hold14815", "hold14816", "hold14817", "hold14818", "hold14819", "hold14822",
    "hold14823", "hold14824", "hold14826", "hold14827", "hold14828", "hold14829",
    "hold14830", "hold14831", "hold14833", "hold14834", "hold14835", "hold14836",
    "hold14837", "hold14838", "hold14839", "hold14840", "hold14841", "hold14842",
    "hold14843", "hold14844", "hold14845", "hold14846", "hold14847", "hold14848",
    "hold14849", "hold14851", "hold14852", "hold14853", "hold14854", "hold14855",
    "hold14857", "hold14859", "hold14860", "hold14861", "hold14862", "hold14863",
    "hold14864", "hold14865", "hold14866", "hold14867", "hold14868", "hold14869",
    "hold14870", "hold14871", "hold14872", "hold14873", "hold14875", "hold14876",
    "hold14877", "hold14878", "hold14879", "hold14881", "hold14882", "hold14883",
    "hold14884", "hold14886", "hold14887", "hold14888", "hold14889", "hold14890",
    "hold14891", "hold14892", "hold14893", "hold14894", "hold14895", "hold14896",
    "hold14897", "hold14898", "hold14899", "hold14900", "hold14901", "hold14904",
    "hold14905", "hold14906", "hold14907", "hold14908", "hold14909", "hold14911",
    "hold14912", "hold14913", "hold14914", "hold14915", "hold14916", "hold14917",
    "hold14918", "hold14919", "hold14920", "hold14921", "hold14922", "hold14923",
    "hold14924", "hold14925", "hold14926", "hold14927", "hold14928", "hold14929",
    "hold14930", "hold14931", "hold14932", "hold14933", "hold14935", "hold14936",
    "hold14937", "hold14938", "hold14939", "hold14940", "hold14941", "hold14943",
    "hold14944", "hold14945", "hold14946", "hold14947", "hold14948", "hold14949",
    "hold14950", "hold14951", "hold14952", "hold14953", "hold14955", "hold14956",
    "hold14957", "hold14958", "hold14960", "hold14961", "hold14962", "hold14963",
    "hold14964", "hold14965", "hold14966", "hold14967", "hold14968", "hold14969",
    "hold14971", "hold14972", "hold14973", "hold14974", "hold14975", "hold14976",
    "hold14977", "hold14978", "hold14979", "hold14980", "hold14981", "hold14982",
    "hold14983", "hold14984", "hold14985", "hold14986", "hold14987", "hold14988",
    "hold14989", "hold14990", "hold14992", "hold14993", "hold14994", "hold14995",
    "hold14996", "hold14997", "hold14998", "hold14999", "hold15000", "hold15001",
    "hold15002", "hold15003", "hold15004", "hold15005", "hold15007", "hold15008",
    "hold15009", "hold15010", "hold15011", "hold15012", "hold15013", "hold15014",
    "hold15015", "hold15017", "hold15018", "hold15019", "hold15020", "hold15021",
    "hold15022", "hold15023", "hold15025", "hold15026", "hold15027", "hold15028",
    "hold15029", "hold15031", "hold15032", "hold15033", "hold15034", "hold15035",
    "hold15036", "hold15037", "hold15038", "hold15039", "hold15040", "hold15042",
    "hold15043", "hold15044", "hold15045", "hold15046", "hold15047", "hold15048",
    "hold15049", "hold15050", "hold15051", "hold15052", "hold15053", "hold15055",
    "hold15056", "hold15057", "hold15058", "hold15059", "hold15060", "hold15061",
    "hold15062", "hold15063", "hold15064", "hold15066", "hold15067", "hold15068",
    "hold15069", "hold15070", "hold15071", "hold15072", "hold15073", "hold15074",
    "hold15075", "hold15076", "hold15077", "hold15079", "hold15080", "hold15081",
    "hold15082", "hold15083", "hold15084", "hold15085", "hold15086", "hold15087",
    "hold15088", "hold15089", "hold15090", "hold15091", "hold15092", "hold15093",
    "hold15094", "hold15095", "hold15097", "hold15098", "hold15099", "hold15101",
    "hold15102", "hold15103", "hold15104", "hold15107", "hold15109", "hold15110",
    "hold15111", "hold15112", "hold15113", "hold15114", "hold15115", "hold15116",
    "hold15117", "hold15118", "hold15119", "hold15120", "hold15121", "hold15123",
    "hold15124", "hold15125", "hold15126", "hold15127", "hold15129", "hold15130",
    "hold15132", "hold15133", "hold15135", "hold15137", "hold15138", "hold15139",
    "hold15140", "hold15141", "hold15142", "hold15143", "hold15145", "hold15147",
    "hold15148", "hold15149", "hold15151", "hold15152", "hold15153", "hold15154",
    "hold15155", "hold15156", "hold15157", "hold15160", "hold15161", "hold15162",
    "hold15163", "hold15164", "hold15165", "hold15166", "hold15167", "hold15168",
    "hold15169", "hold15170", "hold15171", "hold15172", "hold15173", "hold15174",
    "hold15175", "hold15176", "hold15177", "hold15178", "hold15179", "hold15180",
    "hold15181", "hold15182", "hold15183", "hold15184", "hold15185", "hold15186",
    "hold15188", "hold15189", "hold15190", "hold15191", "hold15192", "hold15193",
    "hold15194", "hold15195", "hold15197", "hold15198", "hold15199", "hold15200",
    "hold15201", "hold15202", "hold15204", "hold15205", "hold15206", "hold15207",
    "hold15208", "hold15209", "hold15210", "hold15211", "hold15212", "hold15213",
    "hold15214", "hold15216", "hold15217", "hold15218", "hold15219", "hold15220",
    "hold15221", "hold15222", "hold15223", "hold15226", "hold15227", "hold15228",
    "hold15230", "hold15231", "hold15232", "hold15233", "hold15234", "hold15235",
    "hold15236", "hold15238", "hold15240", "hold15242", "hold15243", "hold15244",
    "hold15247", "hold15249", "hold15250", "hold15251", "hold15254", "hold15255",
    "hold15256", "hold15257", "hold15260", "hold15261", "hold15262", "hold15263",
    "hold15264", "hold15265", "hold15267", "hold15268", "hold15270", "hold15271",
    "hold15272", "hold15273", "hold15274", "hold15275", "hold15276", "hold15277",
    "hold15278", "hold15279", "hold15280", "hold15281", "hold15282", "hold15283",
    "hold15284", "hold15285", "hold15286", "hold15287", "hold15289", "hold15290",
    "hold15291", "hold15292", "hold15293", "hold15294", "hold15295", "hold15296",
    "hold15297", "hold15298", "hold15299", "hold15300", "hold15301", "hold15302",
    "hold15303", "hold15304", "hold15305", "hold15306", "hold15307", "hold15309",
    "hold15310", "hold15312", "hold15313", "hold15314", "hold15315", "hold15316",
    "hold15317", "hold15318", "hold15319", "hold15320", "hold15321", "hold15322",
    "hold15323", "hold15324", "hold15326", "hold15327", "hold15328", "hold15329",
    "hold15330", "hold15332", "hold15333", "hold15334", "hold15335", "hold15336",
    "hold15338", "hold15340", "hold15341", "hold15342", "hold15344", "hold15345",
    "hold15346", "hold15347", "hold15348", "hold15349", "hold15350", "hold15351",
    "hold15352", "hold15353", "hold15356", "hold15357", "hold15358", "hold15359",
    "hold15360", "hold15361", "hold15362", "hold15363", "hold15365", "hold15366",
    "hold15367", "hold15368", "hold15369", "hold15370", "hold15371", "hold15373",
    "hold15374", "hold15375", "hold15376", "hold15377", "hold15378", "hold15379",
    "hold15380", "hold15381", "hold15382", "hold15384", "hold15386", "hold15387",
    "hold15389", "hold15390", "hold15391", "hold15394", "hold15395", "hold15396",
    "hold15397", "hold15398", "hold15399", "hold15400", "hold15401", "hold15404",
    "hold15405", "hold15406", "hold15407", "hold15408", "hold15409", "hold15410",
    "hold15411", "hold15412", "hold15413", "hold15414", "hold15415", "hold15417",
    "hold15418", "hold15419", "hold15420", "hold15421", "hold15422", "hold15423",
    "hold15426", "hold15427", "hold15428", "hold15429", "hold15430", "hold15431",
    "hold15432", "hold15433", "hold15436", "hold15438", "hold15439", "hold15440",
    "hold15441", "hold15442", "hold15443", "hold15444", "hold15446", "hold15447",
    "hold15448", "hold15449", "hold15450", "hold15451", "hold15453", "hold15454",
    "hold15456", "hold15457", "hold15458", "hold15459", "hold15460", "hold15461",
    "hold15462", "hold15463", "hold15465", "hold15466", "hold15467", "hold15468",
    "hold15469", "hold15470", "hold15471", "hold15472", "hold15473", "hold15474",
    "hold15476", "hold15477", "hold15479", "hold15480", "hold15481", "hold15482",
    "hold15483", "hold15484", "hold15487", "hold15488", "hold15489", "hold15490",
    "hold15491", "hold15492", "hold15493", "hold15494", "hold15495", "hold15496",
    "hold15497", "hold15498", "hold15499", "hold15500", "hold15502", "hold15503",
    "hold15504", "hold15505", "hold15507", "hold15508", "hold15509", "hold15510",
    "hold15511", "hold15512", "hold15513", "hold15514", "hold15515", "hold15516",
    "hold15517", "hold15518", "hold15519", "hold15520", "hold15522", "hold15523",
    "hold15524", "hold15525", "hold15528", "hold15529", "hold15530", "hold15531",
    "hold15533", "hold15534", "hold15535", "hold15536", "hold15537", "hold15538",
    "hold15539", "hold15540", "hold15542", "hold15543", "hold15544", "hold15545",
    "hold15546", "hold15547", "hold15548", "hold15549", "hold15550", "hold15551",
    "hold15552", "hold15553", "hold15554", "hold15555", "hold15556", "hold15557",
    "hold15558", "hold15559", "hold15560", "hold15561", "hold15563", "hold15565",
    "hold15566", "hold15567", "hold15568", "hold15569", "hold15570", "hold15572",
    "hold15574", "hold15575", "hold15576", "hold15577", "hold15578", "hold15579",
    "hold15580", "hold15581", "hold15582", "hold15583", "hold15584", "hold15585",
    "hold15586", "hold15587", "hold15588", "hold15589", "hold15590", "hold15591",
    "hold15592", "hold15593", "hold15596", "hold15597", "hold15598", "hold15603",
    "hold15604", "hold17988", "hold17989", "hold17990", "hold17992", "hold17995",
    "hold17996", "hold17999", "hold18000", "hold18001", "hold18003", "hold18004",
    "hold18005", "hold18085", "hold18086", "hold18089", "hold18090", "hold18091",
    "hold18092", "hold18093", "hold18094", "hold18095", "hold18096", "hold18097",
    "hold18098", "hold18099", "hold18100", "hold18101", "hold18102", "hold18103",
    "hold18104", "hold18105", "hold18106", "hold18107", "hold18108", "hold18109",
    "hold18110", "hold18111", "hold18112", "hold18113", "hold18114", "hold18115",
    "hold18116", "hold18117", "hold18118", "hold18119", "hold18120", "hold18124",
    "hold18125", "hold18126", "hold18128", "hold18129", "hold18130", "hold18131",
    "hold18132", "hold18133", "hold18134", "hold18135", "hold18136", "hold18139",
    "hold18140", "hold18141", "hold18143", "hold18144", "hold18145", "hold18146",
    "hold18147", "hold18148", "hold18150", "hold18156", "hold18157", "hold18161",
    "hold18174", "hold18176", "hold18177", "hold18181", "hold18182", "hold18183",
    "hold18187", "hold18189", "hold18190", "hold18192", "hold18196", "hold18198",
    "hold18200", "hold18208", "hold18209", "hold18212", "hold18213", "hold18216",
    "hold18221", "hold18222", "hold18228", "hold18234", "hold18239", "hold18243",
    "hold18245", "hold18249", "hold18265", "hold18267", "hold18271", "hold18283",
    "hold18284", "hold18287", "hold18288", "hold18291", "hold18293", "hold18295",
    "hold18296", "hold18297", "hold18299", "hold18300", "hold18304", "hold18305",
    "hold18306", "hold18309", "hold18313", "hold18314", "hold18316", "hold18324",
    "hold18325", "hold18326", "hold18327", "hold18329", "hold18331", "hold18332",
    "hold18335", "hold18336", "hold18338", "hold18339", "hold18340", "hold18341",
    "hold18343", "hold18344", "hold18346", "hold18348", "hold18349", "hold18350",
    "hold18351", "hold18352", "hold18354", "hold18355", "hold18356", "hold18357",
    "hold18358", "hold18359", "hold18360", "hold18361", "hold18362", "hold18363",
    "hold18364", "hold18367", "hold18368", "hold18369", "hold18370", "hold18372",
    "hold18374", "hold18375", "hold18378", "hold18379", "hold18380", "hold18381",
    "hold18382", "hold18383", "hold18385", "hold18403", "hold18404", "hold18405",
    "hold18406", "hold18407", "hold18408", "hold18409", "hold18410", "hold18412",
    "hold18413", "hold18414", "hold18415", "hold18416", "hold18417", "hold18418",
    "hold18419", "hold18420", "hold18421", "hold18422", "hold18423", "hold18424",
    "hold18425", "hold18426", "hold18428", "hold18430", "hold18431", "hold18432",
    "hold18433", "hold18435", "hold18436", "hold18437", "hold18438",
    # setup-repair buffers: 52 cells that served only a scan hop that the new order changed
    "rebuffer10136", "rebuffer10165", "rebuffer10183", "rebuffer6148", "rebuffer6277", "rebuffer6329",
    "rebuffer6337", "rebuffer6405", "rebuffer6560", "rebuffer6561", "rebuffer6562", "rebuffer6563",
    "rebuffer6564", "rebuffer6566", "rebuffer6613", "rebuffer6614", "rebuffer6615", "rebuffer6635",
    "rebuffer6637", "rebuffer6638", "rebuffer6639", "rebuffer6793", "rebuffer6796", "rebuffer6803",
    "rebuffer6804", "rebuffer6805", "rebuffer6857", "rebuffer6858", "rebuffer6956", "rebuffer6958",
    "rebuffer6971", "rebuffer7174", "rebuffer7411", "rebuffer7418", "rebuffer7420", "rebuffer7428",
    "rebuffer7431", "rebuffer7433", "rebuffer7439", "rebuffer7442", "rebuffer7451", "rebuffer7455",
    "rebuffer7457", "rebuffer7460", "rebuffer7467", "rebuffer7469", "rebuffer7470", "rebuffer7471",
    "rebuffer7492", "rebuffer7556", "rebuffer9523", "rebuffer9719",
    # hold buffers: 398 hold buffers whose every path kept the margin and the buffer's own delay
    "hold11118", "hold11122", "hold11124", "hold11127", "hold11134", "hold11135",
    "hold11139", "hold11147", "hold11153", "hold11156", "hold11157", "hold11158",
    "hold11160", "hold11161", "hold11162", "hold11167", "hold11168", "hold11172",
    "hold11173", "hold11174", "hold11175", "hold11176", "hold11177", "hold11179",
    "hold11180", "hold11181", "hold11182", "hold11183", "hold11185", "hold11190",
    "hold11191", "hold11192", "hold11193", "hold11194", "hold11195", "hold11196",
    "hold11197", "hold11198", "hold11200", "hold11201", "hold11202", "hold11204",
    "hold11206", "hold11208", "hold11210", "hold11211", "hold11212", "hold11214",
    "hold11217", "hold11218", "hold11219", "hold11221", "hold11222", "hold11223",
    "hold11224", "hold11225", "hold11226", "hold11227", "hold11229", "hold11230",
    "hold11231", "hold11232", "hold11234", "hold11240", "hold11247", "hold11248",
    "hold11250", "hold11252", "hold11254", "hold11256", "hold11257", "hold11258",
    "hold11259", "hold11262", "hold11263", "hold11264", "hold11265", "hold11286",
    "hold11429", "hold11458", "hold11478", "hold11483", "hold11491", "hold11503",
    "hold11536", "hold11541", "hold11554", "hold11558", "hold11575", "hold11595",
    "hold11600", "hold11629", "hold11653", "hold11693", "hold11720", "hold11751",
    "hold11770", "hold11782", "hold11790", "hold11810", "hold11842", "hold11847",
    "hold11870", "hold11893", "hold11906", "hold11933", "hold11944", "hold11954",
    "hold11955", "hold12012", "hold12022", "hold12023", "hold12040", "hold12044",
    "hold12045", "hold12046", "hold12047", "hold12048", "hold12049", "hold12050",
    "hold12051", "hold12053", "hold12055", "hold12058", "hold12135", "hold12142",
    "hold12194", "hold12266", "hold12375", "hold12380", "hold12399", "hold12400",
    "hold12518", "hold12557", "hold12566", "hold12615", "hold12665", "hold12762",
    "hold12763", "hold12764", "hold12768", "hold12775", "hold12789", "hold12792",
    "hold12801", "hold12802", "hold12804", "hold12807", "hold12808", "hold12810",
    "hold12811", "hold12816", "hold12822", "hold12825", "hold12826", "hold12828",
    "hold12831", "hold12834", "hold12840", "hold12843", "hold12846", "hold12849",
    "hold12852", "hold12855", "hold12857", "hold12858", "hold12859", "hold12860",
    "hold12861", "hold12866", "hold12867", "hold12870", "hold12873", "hold12876",
    "hold12882", "hold12885", "hold12888", "hold12891", "hold12893", "hold12894",
    "hold12897", "hold12900", "hold12901", "hold12903", "hold12904", "hold12906",
    "hold12907", "hold12909", "hold12910", "hold12912", "hold12913", "hold12915",
    "hold12916", "hold12918", "hold12921", "hold12923", "hold12925", "hold12926",
    "hold12928", "hold12929", "hold12930", "hold12931", "hold12932", "hold12955",
    "hold12965", "hold12969", "hold12986", "hold13016", "hold13020", "hold13023",
    "hold13026", "hold13029", "hold13032", "hold13035", "hold13041", "hold13042",
    "hold13046", "hold13049", "hold13051", "hold13052", "hold13054", "hold13057",
    "hold13060", "hold13061", "hold13064", "hold13070", "hold13073", "hold13080",
    "hold13088", "hold13095", "hold13098", "hold13105", "hold13110", "hold13111",
    "hold13114", "hold13117", "hold13118", "hold13119", "hold13120", "hold13125",
    "hold13128", "hold13129", "hold13133", "hold13135", "hold13138", "hold13139",
    "hold13143", "hold13144", "hold13148", "hold13149", "hold13150", "hold13166",
    "hold13167", "hold13174", "hold13175", "hold13176", "hold13180", "hold13184",
    "hold13188", "hold13196", "hold13200", "hold13208", "hold13212", "hold13215",
    "hold13216", "hold13220", "hold13221", "hold13242", "hold13261", "hold13262",
    "hold13284", "hold13286", "hold13296", "hold13363", "hold13387", "hold13404",
    "hold13405", "hold13454", "hold13455", "hold13555", "hold13556", "hold13569",
    "hold13571", "hold13591", "hold13592", "hold13643", "hold13647", "hold13652",
    "hold13656", "hold13662", "hold13666", "hold13670", "hold13674", "hold13677",
    "hold13682", "hold13689", "hold13694", "hold13698", "hold13710", "hold13713",
    "hold13720", "hold13724", "hold13728", "hold13733", "hold13736", "hold13748",
    "hold13755", "hold13773", "hold13781", "hold13785", "hold13788", "hold13792",
    "hold13795", "hold13803", "hold13806", "hold13809", "hold13812", "hold13815",
    "hold13818", "hold13821", "hold13828", "hold13837", "hold13875", "hold13880",
    "hold13886", "hold13890", "hold13898", "hold13903", "hold13911", "hold13914",
    "hold13923", "hold13928", "hold13935", "hold13938", "hold13941", "hold13944",
    "hold13947", "hold13950", "hold13953", "hold13956", "hold13959", "hold13962",
    "hold13963", "hold13968", "hold13970", "hold13975", "hold13976", "hold13981",
    "hold13982", "hold13989", "hold13992", "hold13994", "hold14000", "hold14001",
    "hold14005", "hold14007", "hold14010", "hold14016", "hold14021", "hold14022",
    "hold14072", "hold14080", "hold14082", "hold14087", "hold14174", "hold14190",
    "hold14318", "hold14332", "hold14333", "hold14334", "hold14375", "hold14376",
    "hold14424", "hold14428", "hold14507", "hold14513", "hold14514", "hold14599",
    "hold17965", "hold17967", "hold17969", "hold17971", "hold17974", "hold18013",
    "hold18019", "hold18020", "hold18021", "hold18022", "hold18042", "hold18057",
    "hold18064", "hold18074", "hold18121", "hold18123", "hold18127", "hold18138",
    "hold18353", "hold18371",
    # spare flops, new sinks of the clock tree
    "spare_*_flop",
]
reason = "cells that served only a scan hop that the new scan order replaced (hold, design-repair and setup-repair buffers, by class above), hold buffers whose every path kept the 15 ps margin plus the buffer's own delay at FF in both modes, and the spare flops, which join the nearest leaf of clk"

# ECO size, set from the first whole sign-off run of the recovered top (run r28: 776 cells
# added, of them 440 spares, 1,862 removed, 5,025 resized, 13,987 nets rerouted), with about a
# tenth in hand for the repair's choices. Removal has a floor as well: the scan order and the
# hold step must free what the trial found them able to.
[[goal]]
figure = "cells_added"
max = 850

[[goal]]
figure = "cells_removed"
min = 1800
max = 1862

[[goal]]
figure = "cells_resized"
max = 5500

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 15400
