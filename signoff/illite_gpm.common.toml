# macros, scan, power workload, crossings and allowed cases, shared by the layout and its ECO
# The modes, which carry the core clock period, come from signoff/modes_709.toml or signoff/modes_667.toml.

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are put in by the layout flow after the floorplan"

[power]
workload = "test=workload"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset_sync.u_stage1", "u_core_reset_sync.u_stage2"]
reason = "the core reset pin is asynchronous and enters through the two-flop reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_core_reset_sync.u_stage2"]
reason = "the synchronized core reset is read in the fabric domain as CORE_RESET through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["fabric_rst_n"]
to = ["u_fabric_reset_core_sync.u_stage1", "u_fabric_reset_core_sync.u_stage2"]
reason = "the fabric reset enters the core domain, where it clears the MISMATCH event toggle, through a two-flop reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_config.u_bridge_core.ack", "u_config.u_bridge_fabric.req", "u_config.u_mismatch_sync.src_toggle", "u_config.u_slave.enable", "u_sequencer.busy"]
reason = "handshake request and acknowledge, the MISMATCH event toggle, ENABLE and BUSY, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_config.u_bridge_fabric.req_write", "u_config.u_bridge_fabric.req_sram", "u_config.u_bridge_fabric.req_word", "u_config.u_bridge_fabric.req_wdata"]
reason = "weight request payload, held from before the request rises until the acknowledge falls, taken on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_config.u_bridge_core.ack_accept", "u_config.u_bridge_core.ack_rdata"]
reason = "weight access result, held while the acknowledge is high, taken on the synchronized acknowledge"

[[allow]]
what = "unread_input"
names = ["ahb_haddr[16]", "ahb_haddr[17]", "ahb_haddr[18]", "ahb_haddr[19]", "ahb_haddr[20]", "ahb_haddr[21]", "ahb_haddr[22]", "ahb_haddr[23]", "ahb_haddr[24]", "ahb_haddr[25]", "ahb_haddr[26]", "ahb_haddr[27]", "ahb_haddr[28]", "ahb_haddr[29]", "ahb_haddr[30]", "ahb_haddr[31]", "ahb_hburst", "ahb_hprot", "ahb_htrans[0]"]
reason = "the slave decodes a 64 KB region and serves single transfers; the interconnect selects it by ahb_hsel, and bursts and protection carry no meaning here"

[[allow]]
what = "unread_input"
names = ["desc_data[18]", "desc_data[19]", "desc_data[20]", "desc_data[21]", "desc_data[22]", "desc_data[23]", "desc_data[24]", "desc_data[25]", "desc_data[26]", "desc_data[27]", "desc_data[28]", "desc_data[29]", "desc_data[30]", "desc_data[31]"]
reason = "reserved descriptor bits, ignored by the interface"

[[allow]]
what = "unread_input"
names = ["pred_data[14]", "pred_data[15]", "pred_data[30]", "pred_data[31]", "pred_data[46]", "pred_data[47]", "pred_data[62]", "pred_data[63]", "pred_data[78]", "pred_data[79]", "pred_data[94]", "pred_data[95]", "pred_data[110]", "pred_data[111]", "pred_data[126]", "pred_data[127]", "pred_data[142]", "pred_data[143]", "pred_data[158]", "pred_data[159]", "pred_data[174]", "pred_data[175]", "pred_data[190]", "pred_data[191]", "pred_data[206]", "pred_data[207]", "pred_data[222]", "pred_data[223]", "pred_data[238]", "pred_data[239]", "pred_data[254]", "pred_data[255]"]
reason = "the upper two bits of each 16-bit prediction field are ignored: samples are 14-bit"
