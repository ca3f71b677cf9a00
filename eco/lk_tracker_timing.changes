# ---------------------------------------------------------------------------
# lk_tracker_timing.changes : cell changes on the routed top
# ---------------------------------------------------------------------------
# Flat timing at the sign-off corners' extraction, with the lanes as
# netlists, sees what the top's own timing with the lanes' models does not:
# the row-stream inputs count from the mean clock arrival of every register,
# the lanes' included, and some lane pins need more of their hold on the
# top's side than the lanes' models ask.

# Row stream inputs
# The input buffers at the row-stream ports drive 0.3 to 0.4 pF of wire to
# the input station, and those of the paths with the least slack are
# enlarged. The two registers behind the decode of s_rows_tuser[0] take
# their clocks through a buffer of their own, since that path has no
# larger cells to give.
resize input168              sg13g2_buf_8
resize input98               sg13g2_buf_8
resize input100              sg13g2_buf_8
resize input116              sg13g2_buf_8
resize input118              sg13g2_buf_8
resize input123              sg13g2_buf_8
resize input124              sg13g2_buf_8
resize input126              sg13g2_buf_8
resize input146              sg13g2_buf_8
resize input153              sg13g2_buf_8
resize input159              sg13g2_buf_8
buffer sg13g2_buf_1          eco_row_follow_clk  u_row_writer.u_channel.out_follow$_DFF_PP0_/CLK
buffer sg13g2_buf_1          eco_row_skid_clk    u_row_in.skid_continues$_DFFE_PP0P_/CLK

# Top-side hold at u_lane2's response and dispatch pins
buffer sg13g2_dlygate4sd1_1  eco_lane2_tag6      u_lane2/disp_tag[6]
buffer sg13g2_dlygate4sd1_1  eco_lane2_x2        u_lane2/disp_x[2]
buffer sg13g2_dlygate4sd1_1  eco_lane2_win78     u_lane2/win_rsp_data[78]
buffer sg13g2_dlygate4sd1_1  eco_lane2_win88     u_lane2/win_rsp_data[88]
buffer sg13g2_dlygate4sd1_1  eco_lane2_win89     u_lane2/win_rsp_data[89]
buffer sg13g2_dlygate4sd1_1  eco_lane2_win91     u_lane2/win_rsp_data[91]
buffer sg13g2_dlygate4sd1_1  eco_lane2_win92     u_lane2/win_rsp_data[92]
buffer sg13g2_dlygate4sd1_1  eco_lane2_win93     u_lane2/win_rsp_data[93]
buffer sg13g2_dlygate4sd1_1  eco_lane2_win94     u_lane2/win_rsp_data[94]
buffer sg13g2_dlygate4sd1_1  eco_lane2_win95     u_lane2/win_rsp_data[95]
buffer sg13g2_dlygate4sd1_1  eco_lane2_win112    u_lane2/win_rsp_data[112]
buffer sg13g2_dlygate4sd1_1  eco_lane2_win116    u_lane2/win_rsp_data[116]
buffer sg13g2_dlygate4sd1_1  eco_lane2_win117    u_lane2/win_rsp_data[117]

# Top-side hold behind u_lane3's scan outputs in shift
drive  sg13g2_dlygate4sd1_1  eco_lane3_scan0     u_lane3/scan_out[0]
drive  sg13g2_dlygate4sd1_1  eco_lane3_scan1     u_lane3/scan_out[1]
drive  sg13g2_dlygate4sd1_1  eco_lane3_scan2     u_lane3/scan_out[2]
drive  sg13g2_dlygate4sd1_1  eco_lane3_scan3     u_lane3/scan_out[3]
