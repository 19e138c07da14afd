# Flagged bit of the score beat, htd

# Bit 63 of the beat is the OR of the eight threshold flags while targets
# are matched. The flags are ORed in pairs by NOR, in fours by NAND, and
# the two fours with the matched term by an OR-AND-invert, which gives the
# bit active low. The head and second-beat registers of bit 63 stand in the
# base layout, synthesized with a constant input, and take the bit as the
# other flag bits do: the head's load term ORs it in where the beat is
# loaded (net3642, low then), and the second beat's register takes it
# through a mux on its hold select (u_score._0018_, high to hold). The
# spares come from groups g061 and g062 beside the pair flags.
set metal_change {
    spare_g061_nor2_0 A u_score.pair_flags[0]
    spare_g061_nor2_0 B u_score.pair_flags[1]
    spare_g061_nor2_0 Y u_score.flagged_none01
    spare_g062_nor2_0 A u_score.pair_flags[2]
    spare_g062_nor2_0 B u_score.pair_flags[3]
    spare_g062_nor2_0 Y u_score.flagged_none23
    spare_g061_nor2_1 A u_score.pair_flags[4]
    spare_g061_nor2_1 B u_score.pair_flags[5]
    spare_g061_nor2_1 Y u_score.flagged_none45
    spare_g062_nor2_1 A u_score.pair_flags[6]
    spare_g062_nor2_1 B u_score.pair_flags[7]
    spare_g062_nor2_1 Y u_score.flagged_none67
    spare_g061_nand2_0 A u_score.flagged_none01
    spare_g061_nand2_0 B u_score.flagged_none23
    spare_g061_nand2_0 Y u_score.flagged_any0123
    spare_g062_nand2_0 A u_score.flagged_none45
    spare_g062_nand2_0 B u_score.flagged_none67
    spare_g062_nand2_0 Y u_score.flagged_any4567
    spare_g061_o21ai_0 A1 u_score.flagged_any0123
    spare_g061_o21ai_0 A2 u_score.flagged_any4567
    spare_g061_o21ai_0 B1 u_score._0539_
    spare_g061_o21ai_0 Y u_score.flagged_n
    spare_g062_o21ai_0 A1 u_score.flagged_n
    spare_g062_o21ai_0 A2 net3642
    spare_g062_o21ai_0 B1 u_score._0575_
    spare_g062_o21ai_0 Y u_score.flagged_head_next
    spare_g062_inv_0 A u_score.flagged_n
    spare_g062_inv_0 Y u_score.flagged
    spare_g062_mux2_0 A0 u_score.flagged
    spare_g062_mux2_0 A1 u_score.spare_data[63]
    spare_g062_mux2_0 S u_score._0018_
    spare_g062_mux2_0 X u_score.flagged_spare_next
    u_score.scr_data[63]$_DFFE_PP0P_ D u_score.flagged_head_next
    u_score.spare_data[63]$_DFFE_PP_ D u_score.flagged_spare_next
}
