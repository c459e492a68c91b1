# Release 1.4: the registers of the patched RTL that the used spare flops hold, by instance name
spare_g44_flop0  g_lane[7].u_lane.clip_s9
spare_g35_flop0  g_lane[6].u_lane.clip_s9
spare_g29_flop1  g_lane[5].u_lane.clip_s9
spare_g29_flop0  g_lane[4].u_lane.clip_s9
spare_g23_flop1  g_lane[3].u_lane.clip_s9
spare_g23_flop0  g_lane[2].u_lane.clip_s9
spare_g17_flop0  g_lane[1].u_lane.clip_s9
spare_g17_flop1  g_lane[0].u_lane.clip_s9
spare_g08_flop0  u_command.clipped
