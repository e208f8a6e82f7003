include = "signoff/itic.limits.toml"
design = "design.json"
# Every tool time-out of the run, three times its default. In the record
# runs of 0dd142e, three sign-off runs side by side, the rtl check of itic
# and itic_1100 needed 67 and 121 minutes for its first comparison, then
# compared again with its SAT solver held to 100 conflicts instead of 3,000,
# and failed with 1,204 registers unpaired. Alone, the same check of itic
# passed in 9 minutes at 3,000 conflicts (runs/clean-6.rst, Record runs).
patience = 3

[files]
synth = "build/syn/itic.synth.v"
def = "build/pnr/final.def"
gds = "build/pnr/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x64"

# Scan ports: the limits give them a driver and load only, so these add the
# budgets that the constraints use, half a period in shift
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
from = ["u_cdc.ack_rd", "u_cdc.end_toggle", "u_cdc.flag_ack", "u_cdc.rd_flag", "u_cdc.start_toggle", "u_ctrl.active", "u_regs.run", "u_regs.abort", "u_regs.snap_req"]
reason = "levels and toggles that change once per handshake or frame: RUN, ABORT, ACTIVE, the snapshot request and acknowledge, the frame events and the read-reset flag with its acknowledge"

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
reason = "the fabric's synchronized reset, synchronized again into the read domain so that the event toggles clear only while both domains are in reset"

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

# Planted faults: each undoes one fix of the design review and names the run
# that must then fail
[[fault]]
patch = "tests/faults/gap_slip.patch"
fails = "bench:run/test=gaps"

[[fault]]
patch = "tests/faults/early_frame_end.patch"
fails = "bench:run/test=reconfig"

[[fault]]
patch = "tests/faults/rdreset_snapshot.patch"
fails = "bench:run/test=rdreset"

[[fault]]
patch = "tests/faults/fabreset_transfer.patch"
fails = "bench:run/test=fabreset"

[[fault]]
patch = "tests/faults/run_drop_lost.patch"
fails = "bench:run/test=handshake"

[[fault]]
patch = "tests/faults/abort_ignored.patch"
fails = "bench:run/test=handshake"

[[fault]]
patch = "tests/faults/w4_last_word.patch"
fails = "bench:run/test=reconfig"

# The scan shift on a chain with one SE held low
[[fault]]
name = "scan_stuck_se"
build = "make fault-scan-stuck-se"
command = "make scan-shift"
says = "shift: chain 5 FAIL"
needs = ["build/scan/routed.v", "build/pnr/final.def"]

# The layout check on a floorplan with one SRAM turned
[[fault]]
name = "layout_sram_turned"
build = "make fault-layout-sram"
command = "make check-layout"
says = "FAIL  macro orientation"
needs = ["build/pnr/placed.def", "build/pnr/floorplan.def"]

# The neighbour buffer read check on the window's prefetch flag stuck at 1
[[fault]]
name = "prefetch_stuck"
patch = "tests/faults/prefetch_stuck.patch"
command = "make sram-reads"
says = "past the last word captured"

# The same flag seen at the ports: the recopy part of handshake finds the
# copy after a dropped one a cycle late for a set of one word
[[fault]]
name = "prefetch_stuck_recopy"
patch = "tests/faults/prefetch_stuck.patch"
fails = "bench:run/test=handshake"

# The clip case of the edges run: the tracker's rate wraps past +255
# instead of saturating, which no other run reaches
[[fault]]
patch = "tests/faults/rate_wraps.patch"
fails = "bench:run/test=edges"
