include = "signoff/attitude_engine.limits.toml"
design = "design.json"

[files]
synth = "build/synth/attitude_engine.v"
def = "build/flow/7_detail_place.def"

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
reason = "scan chains are stitched by placement after synthesis; the RTL ties scan_out low"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[crossing]]
scheme = "synchroniser"
from = ["u_register_port.u_host.req_level", "u_register_port.u_core.ack_level"]
reason = "four-phase request and acknowledge levels of the register port, each through a two-stage synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n", "host_rst_n"]
modes = ["shift"]
reason = "test_mode takes every register's clear straight from its reset pin, so scan controls the clears; shift holds both pins inactive"

[[crossing]]
scheme = "reset"
from = ["rst_n", "host_rst_n"]
reason = "reset pins assert asynchronously and are released through two-stage reset synchronizers in each domain"

[[crossing]]
scheme = "qualified"
from = ["u_register_port.u_host.hold_write", "u_register_port.u_host.hold_addr", "u_register_port.u_host.hold_wdata"]
reason = "held on the host side until the acknowledge returns; the core loads them on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_register_port.u_core.rdata"]
reason = "held on the core side while the acknowledge is high; the host loads it on the synchronized acknowledge"

[[allow]]
what = "unread_input"
names = ["reg_addr[0]", "reg_addr[1]"]
reason = "the register port takes word addresses; bits 1:0 of the byte address are ignored"
