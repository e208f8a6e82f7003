include = "signoff/itic.limits.toml"
name = "itic_eco1"
design = "eco/design.json"
# Every tool time-out of the run, three times its default. In the record
# runs of 0dd142e, three sign-off runs side by side, the rtl check of itic
# and itic_1100 needed 67 and 121 minutes for its first comparison, then
# compared again with its SAT solver held to 100 conflicts instead of 3,000,
# and failed with 1,204 registers unpaired. Alone, the same check of itic
# passed in 9 minutes at 3,000 conflicts (runs/clean-6.rst, Record runs).
patience = 3

# Release 1.1: the saturation count, as an ECO on the routed release 1.0
[files]
synth = "build/eco/syn/itic.synth.v"
def = "build/eco/pnr/final.def"
gds = "build/eco/pnr/final.gds"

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


# What the ECO may change on the routed release 1.0
[frozen]
start = "build/pnr/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  "u_out.sat_count*",
  "u_ctrl.snap_sat_count*",
# Removed cells, written by scripts/eco_except.py from the patch log
  "_071387_",
  "_071398_",
  "_071405_",
  "_071406_",
  "_071407_",
  "_071410_",
  "_071411_",
  "_071412_",
  "_071413_",
  "_071414_",
  "_071415_",
  "_071452_",
  "_071453_",
  "_071495_",
  "_071496_",
  "_071498_",
  "_071501_",
  "_071502_",
  "_071503_",
  "_071504_",
  "_071505_",
  "_071506_",
  "_071507_",
  "_071511_",
  "_071514_",
  "_071515_",
  "_071516_",
  "_071517_",
  "_071518_",
  "_071519_",
  "_071520_",
  "_071521_",
  "_071522_",
  "_071523_",
  "_071542_",
  "_071544_",
  "_071545_",
  "_071546_",
  "_071547_",
  "_071548_",
  "_071549_",
  "_071550_",
  "_071551_",
  "_071552_",
  "_071553_",
  "_071554_",
  "_071555_",
  "_071567_",
  "_071598_",
  "_071599_",
  "_071600_",
  "_071601_",
  "_071602_",
  "_071603_",
  "_071604_",
  "_071605_",
  "_071606_",
  "_071607_",
  "_071608_",
  "_071628_",
  "_071629_",
  "_071630_",
  "_071631_",
  "_071632_",
  "_071633_",
  "_071634_",
  "_071636_",
  "_071637_",
  "_071638_",
  "_071639_",
  "_071640_",
  "_071641_",
  "_071642_",
  "_071646_",
  "_071654_",
  "_071655_",
  "_071656_",
  "_071657_",
  "_071658_",
  "_071659_",
  "_071660_",
  "_071661_",
  "_071662_",
  "_071663_",
  "_071664_",
  "_071665_",
  "_071666_",
  "_071667_",
  "_071668_",
  "_071669_",
  "_071670_",
  "_071671_",
  "_071672_",
  "_071673_",
  "_071674_",
  "_071675_",
  "_071676_",
  "_071677_",
  "_071678_",
  "_071679_",
  "_071680_",
  "_071681_",
  "_071682_",
  "_071683_",
  "_071693_",
  "_071694_",
  "_071695_",
  "_071696_",
  "_071697_",
  "_071698_",
  "_071699_",
  "_071700_",
  "_071701_",
  "_071702_",
  "_071703_",
  "_071704_",
  "_071705_",
  "_071706_",
  "_071707_",
  "_071708_",
  "_071709_",
  "_071710_",
  "_071712_",
  "_071713_",
  "_071714_",
  "_071715_",
  "_071716_",
  "_071717_",
  "_071718_",
  "_071719_",
  "_071724_",
  "_071725_",
  "_071726_",
  "_071728_",
  "_071731_",
  "_071732_",
  "_071733_",
  "_071734_",
  "_071736_",
  "_071737_",
  "_071738_",
  "_071739_",
  "_071740_",
  "_071741_",
  "_071742_",
  "_071743_",
  "_071744_",
  "_071745_",
  "_071746_",
  "_071773_",
  "_071774_",
  "_071775_",
  "_071776_",
  "_071777_",
  "_071778_",
  "_071779_",
  "_071780_",
  "_071781_",
  "_071782_",
  "_071789_",
  "_071792_",
  "_071793_",
  "_071795_",
  "_071808_",
  "_071809_",
  "_071813_",
  "_071817_",
  "_071818_",
  "_071820_",
  "_071822_",
  "_071824_",
  "_071825_",
  "_071826_",
  "_071827_",
  "_071828_",
  "_071831_",
  "_071833_",
  "_071834_",
  "_071835_",
  "_071836_",
  "_071837_",
  "_071838_",
  "_071839_",
  "_071840_",
  "_071841_",
  "_071842_",
  "_071844_",
  "_071852_",
  "_071856_",
  "_071857_",
  "_071858_",
  "_071860_",
  "_071861_",
  "_071862_",
  "_071869_",
  "_071871_",
  "_071872_",
  "_071873_",
  "_071874_",
  "_071878_",
  "_071882_",
  "_071883_",
  "_071885_",
  "_071886_",
  "_071887_",
  "_071888_",
  "_071892_",
  "_071896_",
  "_071897_",
  "_071904_",
  "_071905_",
  "_071906_",
  "_071907_",
  "_071908_",
  "_071909_",
  "_071910_",
  "_071911_",
  "_071912_",
  "_071913_",
  "_071914_",
  "_071915_",
  "_071916_",
  "_071917_",
  "_071918_",
  "_071919_",
  "_071922_",
  "_071923_",
  "_071924_",
  "rebuffer2245",
  "rebuffer2918",
# End of the removed cells
]
reason = "the new flops of the saturation count and of its snapshot word join the clock tree as new sinks, and the cells of 1.0's read-data cone of HRDATA[15:0] that the patch left without a load are removed; the ECO's own cells (eco1_*) are new, so they move nothing of 1.0"

# Targets of the ECO, derived from its patch in the specification (Release 1.1)
[[goal]]
figure = "cells_added"
max = 520

[[goal]]
figure = "cells_removed"
max = 260

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 1450

# Planted fault: the count leaves out lane 3, so the saturate case and the
# snapshot reads of the edges run must fail
[[fault]]
patch = "tests/faults/sat_increment_dropped.patch"
fails = "bench:run/test=edges"

# Planted fault: the count leaves out the group in the input register when
# ABORT is first seen, so the abort count part of the edges run must fail
[[fault]]
patch = "tests/faults/sat_abort_group_dropped.patch"
fails = "bench:run/test=edges"

# Planted fault: the count also clears at the configuration copy, so the
# snapshot after the RUN cycle of case saturate_gains must fail
[[fault]]
patch = "tests/faults/sat_cleared_at_copy.patch"
fails = "bench:run/test=edges"
