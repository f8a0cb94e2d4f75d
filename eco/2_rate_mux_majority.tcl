# Each second enable stage takes the majority of its first stage, itself and its side's want, as
# a21oi(inv(want), nand2(stage1, stage2), nor2(stage1, stage2)). The wants are the nor3 gates that
# already drive the first stages, so the eight gates fit the spare cells beside the rate mux, where
# synthesis of the patched sources needs twelve and a third a21oi.

# fs2_stage1 loses its clear
eco_cell fs2_stage1_high sg13g2_tiehi
eco_net fs2_stage1_high
eco_connect fs2_stage1_high L_HI {net fs2_stage1_high}
eco_connect {u_rate_mux.fs2_stage1$_DFF_NN0_} RESET_B {net fs2_stage1_high}

# The full-rate side is mapped first, so that it takes the nearer a21oi, since its gate's latch
# has half the narrow-rate period.
eco_cell fs_want_low sg13g2_inv_1
eco_cell fs_both sg13g2_nand2_1
eco_cell fs_either sg13g2_nor2_1
eco_cell fs_majority sg13g2_a21oi_1
eco_net fs_want_low
eco_net fs_both
eco_net fs_either
eco_net fs_majority
eco_connect fs_want_low A {driver _23490_ Y}
eco_connect fs_want_low Y {net fs_want_low}
eco_connect fs_both A {driver {u_rate_mux.fs_stage1$_DFF_N_} Q}
eco_connect fs_both B {driver {u_rate_mux.fs_stage2$_DFF_N_} Q}
eco_connect fs_both Y {net fs_both}
eco_connect fs_either A {driver {u_rate_mux.fs_stage1$_DFF_N_} Q}
eco_connect fs_either B {driver {u_rate_mux.fs_stage2$_DFF_N_} Q}
eco_connect fs_either Y {net fs_either}
eco_connect fs_majority A1 {net fs_want_low}
eco_connect fs_majority A2 {net fs_both}
eco_connect fs_majority B1 {net fs_either}
eco_connect fs_majority Y {net fs_majority}
eco_connect {u_rate_mux.fs_stage2$_DFF_N_} D {net fs_majority}

# narrow-rate side
eco_cell fs2_want_low sg13g2_inv_1
eco_cell fs2_both sg13g2_nand2_1
eco_cell fs2_either sg13g2_nor2_1
eco_cell fs2_majority sg13g2_a21oi_1
eco_net fs2_want_low
eco_net fs2_both
eco_net fs2_either
eco_net fs2_majority
eco_connect fs2_want_low A {driver _23489_ Y}
eco_connect fs2_want_low Y {net fs2_want_low}
eco_connect fs2_both A {driver {u_rate_mux.fs2_stage1$_DFF_NN0_} Q}
eco_connect fs2_both B {driver {u_rate_mux.fs2_stage2$_DFF_NN0_} Q}
eco_connect fs2_both Y {net fs2_both}
eco_connect fs2_either A {driver {u_rate_mux.fs2_stage1$_DFF_NN0_} Q}
eco_connect fs2_either B {driver {u_rate_mux.fs2_stage2$_DFF_NN0_} Q}
eco_connect fs2_either Y {net fs2_either}
eco_connect fs2_majority A1 {net fs2_want_low}
eco_connect fs2_majority A2 {net fs2_both}
eco_connect fs2_majority B1 {net fs2_either}
eco_connect fs2_majority Y {net fs2_majority}
eco_connect {u_rate_mux.fs2_stage2$_DFF_NN0_} D {net fs2_majority}
