include = "signoff/marten_corr.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/lags40/1_synth.v"
odb = "build/flow/lags40/6_final.odb"
gds = "build/flow/lags40/6_final.gds"

[[macro]]
name = "fakeregfile_32x46"
model = ["rtl/models/fakeregfile_32x46.v"]

[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "fakeram_256x64"

[[mode]]
name = "func"
sdc = ["constraints/marten_corr.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/marten_corr.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; test_mode only enables the clock gates in shift"

# Scan ports in func: no function, a fifth of their chain's period each way
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.166]
output_ns = [0.0, 0.166]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# Structure: fields that the interface leaves unused
[[allow]]
what = "constant_output"
names = ["det_tdata[63]"]
reason = "word types 0x1 to 0x4 never set the top bit of the type field (Detection stream table)"

[[allow]]
what = "unread_input"
names = ["hburst", "htrans[0]"]
reason = "AHB-Lite slave: bursts are served beat by beat, and only htrans[1] tells NONSEQ and SEQ from IDLE and BUSY"

# Clock-domain crossings (Integration notes, clocks; plan, crossings)
[[crossing]]
scheme = "synchroniser"
from = ["g_lane[*].u_rx.wptr_gray", "u_front.g_lane[*].u_read.rptr_gray", "g_lane[*].u_rx.overrun_toggle",
        "g_lane[*].u_rx.slip_toggle", "g_lane[*].u_rx.resetting", "g_lane[*].u_rx.aligned", "g_lane[*].u_rx.ram_wen",
        "u_ahb.link_req", "u_regs.link_ack", "u_regs.core_in_reset"]
reason = "Gray-coded elastic-buffer pointers (one bit changes per write or read), level and toggle flags, each lane's reset state, the register link's four-phase request and acknowledge, and the core's reset state; each into a two-stage synchroniser. Synthesis merges a lane's aligned flag with its write enable where both are equal registers."

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "rx*_rst_n"]
modes = ["func"]
reason = "asynchronous resets, each into its domain's two-stage synchroniser and reset register"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.link_wdata", "u_ahb.link_addr", "u_ahb.link_op", "u_regs.link_rdata"]
reason = "register-link payload, held stable from before the request (or acknowledge) rises until after it falls, and cleared by no reset; captured only on the synchronised request (core) or acknowledge (AHB)"

# Registers that synthesis merged or removed (first full pass: the final netlist has no register of
# their own for these): a lane's write address, write pointer and next address are equal copies, its
# aligned flag equals its write enable, and the other bits stay at their reset value or equal a
# neighbour. What they feed rests on the random runs.
[[retimed]]
registers = ["ebuf_waddr", "ebuf_wen", "g_lane[*].u_rx.aligned", "g_lane[*].u_rx.next_address",
             "g_lane[*].u_rx.write_pointer", "g_lane[*].u_rx.wptr_gray", "u_corr.u_writer.current_base",
             "u_corr.u_writer.drain_base", "u_doppler.u_fft.g_part[*].neg_x1", "u_doppler.u_fft.g_part[*].neg_x2",
             "u_doppler.u_fft.g_part[*].r4_sum", "u_doppler.u_fft.g_part[*].r5_sum", "u_doppler.u_fft.g_part[*].term0",
             "u_doppler.u_fft.g_part[*].x2", "u_doppler.u_fft.r2_*", "u_front.u_derotate_*.i_by_sin",
             "u_front.u_derotate_*.q_by_cos", "u_front.u_nco.frequency_upper", "u_track.delta_f", "u_track.error_code",
             "u_track.loss_count", "u_track.outcome"]
reason = "Yosys merges registers that always hold equal values and removes bits that never leave their reset value"

# Own checks, each seen to fail on a planted fault (run record "Own checks on planted faults"). The
# clock-tree, scan-shift and timing-model faults take 10 to 15 minutes a run and are recorded there instead.
[vars]
stage = "build/flow/lags40"

[[fault]]
name = "reset_tvalid_dropped"
build = "bash tests/faults/reset_tvalid_dropped.sh rtl rtl"
command = "tools/reset_sim"
says = "FAIL det_tvalid"

[[fault]]
name = "reset_latency_dropped"
build = "bash tests/faults/reset_latency_dropped.sh rtl rtl"
command = "tools/reset_sim"
says = "FAIL hrdata"

[[fault]]
name = "reset_dwell_counts_dropped"
build = "bash tests/faults/reset_dwell_counts_dropped.sh rtl rtl"
command = "tools/reset_sim"
says = "FAIL det_tdata"

[[fault]]
name = "slvt_share_raised"
build = "bash tests/faults/slvt_share_raised.sh $stage/6_final.odb $stage/6_final.odb"
command = "make measure-slvt DB=$stage/6_final.odb"
says = "FAIL SLVT share"
needs = ["$stage/6_final.odb"]

[[fault]]
name = "floorplan_shrunk"
build = "bash tests/faults/floorplan_shrunk.sh $stage/2_floorplan.odb $stage/2_floorplan.odb"
command = "make measure-util DB=$stage/6_final.odb FLOORPLAN_DB=$stage/2_floorplan.odb"
says = "FAIL floorplan utilization"
needs = ["$stage/6_final.odb", "$stage/2_floorplan.odb"]

[[fault]]
name = "gray_first_stage_moved"
build = "bash tests/faults/gray_sync_moved.sh $stage/6_final.odb $stage/6_final.odb"
command = "make measure-gray DB=$stage/6_final.odb"
says = "FAIL lane 0 write pointer"
needs = ["$stage/6_final.odb"]

[[fault]]
name = "macro_off_edge"
build = "bash tests/faults/macro_off_edge.sh $stage/3_place.odb $stage/3_place.odb"
command = "make check-floorplan STAGE_DIR=$stage -o $stage/3_place.odb"
says = "is not flush with the north or south edge"
needs = ["$stage/3_place.odb", "$stage/scan_chains.txt"]

[[fault]]
name = "scan_list_swapped"
build = "bash tests/faults/scan_list_swapped.sh $stage/scan_chains.txt $stage/scan_chains.txt"
command = "make check-floorplan STAGE_DIR=$stage -o $stage/3_place.odb"
says = "FAIL chain 0 breaks before"
needs = ["$stage/3_place.odb", "$stage/scan_chains.txt"]
