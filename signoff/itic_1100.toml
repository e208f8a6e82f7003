include = "signoff/itic_1100.limits.toml"
name = "itic_1100"
design = "grade/design.json"
# Every tool time-out of the run, three times its default. In the record
# runs of 0dd142e, three sign-off runs side by side, the rtl check of itic
# and itic_1100 needed 67 and 121 minutes for its first comparison, then
# compared again with its SAT solver held to 100 conflicts instead of 3,000,
# and failed with 1,204 registers unpaired. Alone, the same check of itic
# passed in 9 minutes at 3,000 conflicts (runs/clean-6.rst, Record runs).
patience = 3

# Release 1.2: release 1.1 laid out again for a 1,100 MHz read clock
[files]
synth = "build/g1100/syn/itic.synth.v"
def = "build/g1100/pnr/final.def"
gds = "build/g1100/pnr/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func_1100.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x64"

# Scan ports: the limits give them a driver and load only, so these add the
# budgets that the constraints use, 0.5 ns in func as in release 1.0 and
# 4.0 ns in shift
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4
# Write data outside every register field, and the transfer-type bit that
# only tells SEQ from NONSEQ and BUSY from IDLE, which this slave answers alike
[[allow]]
what = "unread_input"
names = ["HTRANS[0]", "HWDATA[20]", "HWDATA[21]", "HWDATA[22]", "HWDATA[23]",
         "HWDATA[28]", "HWDATA[29]", "HWDATA[30]", "HWDATA[31]"]
reason = "no register field holds these bits, and single transfers need only HTRANS[1]"

# Crossings, classified in the integration notes

[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.ack_rd", "u_cdc.count_en", "u_cdc.event_toggle", "u_cdc.flag_ack", "u_cdc.rd_flag", "u_cdc.u_fab_reset_sync.q", "u_ctrl.active", "u_regs.run", "u_regs.abort", "u_regs.snap_req"]
reason = "levels and toggles that change once per handshake, frame or reset: RUN, ABORT, ACTIVE, the snapshot request and acknowledge, the frame and read-reset events, the read-reset flag with its acknowledge, and the fabric reset seen in the read domain with the counting enable that answers it"

[[crossing]]
scheme = "reset"
from = ["rst_rd_n"]
modes = ["func"]
reason = "asserted asynchronously, released through the read domain's own synchronizer"

[[crossing]]
scheme = "reset"
from = ["HRESETn"]
modes = ["func"]
reason = "asserted asynchronously, released through the fabric domain's own synchronizer"

# In scan test test_mode bypasses both reset synchronizers
[[crossing]]
scheme = "other"
from = ["rst_rd_n", "HRESETn"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers so that the tester controls each reset from its port"

[[crossing]]
scheme = "reset"
from = ["u_rst_fab.stage2"]
reason = "the fabric's synchronized reset, synchronized again into the read domain, where it clears the event toggles; the fabric counts events again only after its end has come back"

[[crossing]]
scheme = "qualified"
from = ["u_regs.tap_clear", "u_regs.roles", "u_regs.role_restart", "u_regs.role_len", "u_regs.lock_thr", "u_regs.gains", "u_regs.frame_len", "u_regs.err_lag", "u_regs.dec_lag"]
to = ["u_cdc.copy_*"]
reason = "quasi-static configuration: written only while RUN is 0 and the synchronized ACTIVE is 0, and copied by the read domain only on the synchronized RUN with no frame active"

[[crossing]]
scheme = "qualified"
from = ["u_ctrl.snap_*"]
to = ["u_ahb.HRDATA"]
reason = "the snapshot bank is held after its load, and the fabric's read data loads from it only with the synchronized acknowledge matching the request"

# Scan flops are swapped in after the floorplan and stitched after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after global placement; the RTL leaves scan_in unread and ties scan_out low"

# The grade takes 1.0's place in the chip: same outline, ports and pins
[frozen]
start = "build/pnr/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the grade is laid out anew inside the outline of release 1.0, with its pins where 1.0 has them, so that its LEF equals 1.0's"

# Planted fault: the layout check on the grade's floorplan with one SRAM turned
[[fault]]
name = "layout_sram_turned_1100"
build = "make g1100-fault-layout-sram"
command = "make g1100-check-layout"
says = "FAIL  macro orientation"
needs = ["build/g1100/pnr/placed.def", "build/g1100/pnr/floorplan.def"]
