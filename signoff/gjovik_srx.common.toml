# MACROS

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# CROSSINGS

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "rf_rst_n"]
modes = ["func"]
reason = "asynchronous resets; the core reset is released through a two-stage synchronizer on each clock and clears both sides of the sample FIFO, the radio reset reaches only its own synchronizer on rf_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_rx_cdc.write_gray"]
reason = "Gray write pointer of the sample FIFO into the core domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_rx_cdc.read_gray"]
reason = "Gray read pointer of the sample FIFO into the radio domain"

[[crossing]]
scheme = "qualified"
from = ["u_rx_cdc.entry"]
reason = "FIFO words, read only after the synchronized write pointer has passed them"

# STRUCTURE

[[allow]]
what = "unread_input"
names = ["lc_msg_in_data[9]", "lc_msg_in_data[10]", "lc_msg_in_data[11]", "lc_msg_in_data[12]", "lc_msg_in_data[13]", "lc_msg_in_data[14]", "lc_msg_in_data[15]", "lc_msg_in_data[16]", "lc_msg_in_data[17]", "lc_msg_in_data[18]", "lc_msg_in_data[19]", "lc_msg_in_data[20]", "lc_msg_in_data[21]", "lc_msg_in_data[22]", "lc_msg_in_data[23]", "lc_msg_in_data[24]", "lc_msg_in_data[25]", "lc_msg_in_data[26]", "lc_msg_in_data[27]", "lc_slot_clk[0]"]
reason = "reserved bits of the side-link ANSWER message, and CLK[0], which neither the hop kernel nor the whitening seed uses"

# SCAN

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added after the floorplan"
