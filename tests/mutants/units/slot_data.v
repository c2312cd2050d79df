// connect engine_phase gold.engine_phase
// connect slot_valid gold.u_sequencer.slot_valid
// connect sweep_done gold.sweep_done
// connect write_enable gold.write_enable
// connect engine0_left_re gold.engines[0].u_engine.left_re
// connect mutant_engine0_left_re gate.engines[0].u_engine.left_re
// connect engine0_left_im gold.engines[0].u_engine.left_im
// connect mutant_engine0_left_im gate.engines[0].u_engine.left_im
// connect engine0_right_re gold.engines[0].u_engine.right_re
// connect mutant_engine0_right_re gate.engines[0].u_engine.right_re
// connect engine0_right_im gold.engines[0].u_engine.right_im
// connect mutant_engine0_right_im gate.engines[0].u_engine.right_im
// connect engine0_round_operand gold.engines[0].u_engine.round_operand
// connect mutant_engine0_round_operand gate.engines[0].u_engine.round_operand
// connect engine0_rr_high gold.engines[0].u_engine.rr_high
// connect mutant_engine0_rr_high gate.engines[0].u_engine.rr_high
// connect engine0_rr_low gold.engines[0].u_engine.rr_low
// connect mutant_engine0_rr_low gate.engines[0].u_engine.rr_low
// connect engine0_ii_high gold.engines[0].u_engine.ii_high
// connect mutant_engine0_ii_high gate.engines[0].u_engine.ii_high
// connect engine0_ii_low gold.engines[0].u_engine.ii_low
// connect mutant_engine0_ii_low gate.engines[0].u_engine.ii_low
// connect engine0_ri_high gold.engines[0].u_engine.ri_high
// connect mutant_engine0_ri_high gate.engines[0].u_engine.ri_high
// connect engine0_ri_low gold.engines[0].u_engine.ri_low
// connect mutant_engine0_ri_low gate.engines[0].u_engine.ri_low
// connect engine0_ir_high gold.engines[0].u_engine.ir_high
// connect mutant_engine0_ir_high gate.engines[0].u_engine.ir_high
// connect engine0_ir_low gold.engines[0].u_engine.ir_low
// connect mutant_engine0_ir_low gate.engines[0].u_engine.ir_low
// connect engine0_round_partial gold.engines[0].u_engine.round_partial
// connect mutant_engine0_round_partial gate.engines[0].u_engine.round_partial
// connect engine0_result_re gold.engines[0].u_engine.result_re
// connect mutant_engine0_result_re gate.engines[0].u_engine.result_re
// connect engine0_result_im gold.engines[0].u_engine.result_im
// connect mutant_engine0_result_im gate.engines[0].u_engine.result_im
// connect engine1_left_re gold.engines[1].u_engine.left_re
// connect mutant_engine1_left_re gate.engines[1].u_engine.left_re
// connect engine1_left_im gold.engines[1].u_engine.left_im
// connect mutant_engine1_left_im gate.engines[1].u_engine.left_im
// connect engine1_right_re gold.engines[1].u_engine.right_re
// connect mutant_engine1_right_re gate.engines[1].u_engine.right_re
// connect engine1_right_im gold.engines[1].u_engine.right_im
// connect mutant_engine1_right_im gate.engines[1].u_engine.right_im
// connect engine1_round_operand gold.engines[1].u_engine.round_operand
// connect mutant_engine1_round_operand gate.engines[1].u_engine.round_operand
// connect engine1_rr_high gold.engines[1].u_engine.rr_high
// connect mutant_engine1_rr_high gate.engines[1].u_engine.rr_high
// connect engine1_rr_low gold.engines[1].u_engine.rr_low
// connect mutant_engine1_rr_low gate.engines[1].u_engine.rr_low
// connect engine1_ii_high gold.engines[1].u_engine.ii_high
// connect mutant_engine1_ii_high gate.engines[1].u_engine.ii_high
// connect engine1_ii_low gold.engines[1].u_engine.ii_low
// connect mutant_engine1_ii_low gate.engines[1].u_engine.ii_low
// connect engine1_ri_high gold.engines[1].u_engine.ri_high
// connect mutant_engine1_ri_high gate.engines[1].u_engine.ri_high
// connect engine1_ri_low gold.engines[1].u_engine.ri_low
// connect mutant_engine1_ri_low gate.engines[1].u_engine.ri_low
// connect engine1_ir_high gold.engines[1].u_engine.ir_high
// connect mutant_engine1_ir_high gate.engines[1].u_engine.ir_high
// connect engine1_ir_low gold.engines[1].u_engine.ir_low
// connect mutant_engine1_ir_low gate.engines[1].u_engine.ir_low
// connect engine1_round_partial gold.engines[1].u_engine.round_partial
// connect mutant_engine1_round_partial gate.engines[1].u_engine.round_partial
// connect engine1_result_re gold.engines[1].u_engine.result_re
// connect mutant_engine1_result_re gate.engines[1].u_engine.result_re
// connect engine1_result_im gold.engines[1].u_engine.result_im
// connect mutant_engine1_result_im gate.engines[1].u_engine.result_im
// connect scaled_re gold.u_update.scaled_re
// connect mutant_scaled_re gate.u_update.scaled_re
// connect scaled_im gold.u_update.scaled_im
// connect mutant_scaled_im gate.u_update.scaled_im
// connect amplitude_re gold.u_update.amplitude_re
// connect mutant_amplitude_re gate.u_update.amplitude_re
// connect amplitude_im gold.u_update.amplitude_im
// connect mutant_amplitude_im gate.u_update.amplitude_im
// connect cross_re_high gold.u_detector.cross_re_high
// connect mutant_cross_re_high gate.u_detector.cross_re_high
// connect cross_re_low gold.u_detector.cross_re_low
// connect mutant_cross_re_low gate.u_detector.cross_re_low
// connect cross_im_high gold.u_detector.cross_im_high
// connect mutant_cross_im_high gate.u_detector.cross_im_high
// connect cross_im_low gold.u_detector.cross_im_low
// connect mutant_cross_im_low gate.u_detector.cross_im_low
// connect cross_product gold.u_detector.cross_product
// connect mutant_cross_product gate.u_detector.cross_product
// connect taken_residual gold.u_prediction.taken_residual
// connect mutant_taken_residual gate.u_prediction.taken_residual
// connect update_data gold.update_data
// connect mutant_update_data gate.update_data
// connect residual_data gold.u_prediction.residual_data
// connect mutant_residual_data gate.u_prediction.residual_data
// connect history_write_data gold.u_config.history_write_data
// connect mutant_history_write_data gate.u_config.history_write_data
// connect build_re0 gold.u_prediction.build_re[0]
// connect mutant_build_re0 gate.u_prediction.build_re[0]
// connect current_re0 gold.u_prediction.current_re[0]
// connect mutant_current_re0 gate.u_prediction.current_re[0]
// connect build_im0 gold.u_prediction.build_im[0]
// connect mutant_build_im0 gate.u_prediction.build_im[0]
// connect current_im0 gold.u_prediction.current_im[0]
// connect mutant_current_im0 gate.u_prediction.current_im[0]
// connect build_re1 gold.u_prediction.build_re[1]
// connect mutant_build_re1 gate.u_prediction.build_re[1]
// connect current_re1 gold.u_prediction.current_re[1]
// connect mutant_current_re1 gate.u_prediction.current_re[1]
// connect build_im1 gold.u_prediction.build_im[1]
// connect mutant_build_im1 gate.u_prediction.build_im[1]
// connect current_im1 gold.u_prediction.current_im[1]
// connect mutant_current_im1 gate.u_prediction.current_im[1]
// connect build_re2 gold.u_prediction.build_re[2]
// connect mutant_build_re2 gate.u_prediction.build_re[2]
// connect current_re2 gold.u_prediction.current_re[2]
// connect mutant_current_re2 gate.u_prediction.current_re[2]
// connect build_im2 gold.u_prediction.build_im[2]
// connect mutant_build_im2 gate.u_prediction.build_im[2]
// connect current_im2 gold.u_prediction.current_im[2]
// connect mutant_current_im2 gate.u_prediction.current_im[2]
// connect build_re3 gold.u_prediction.build_re[3]
// connect mutant_build_re3 gate.u_prediction.build_re[3]
// connect current_re3 gold.u_prediction.current_re[3]
// connect mutant_current_re3 gate.u_prediction.current_re[3]
// connect build_im3 gold.u_prediction.build_im[3]
// connect mutant_build_im3 gate.u_prediction.build_im[3]
// connect current_im3 gold.u_prediction.current_im[3]
// connect mutant_current_im3 gate.u_prediction.current_im[3]
module slot_data (
    input  wire engine_phase,
    input  wire [8:1] slot_valid,
    input  wire sweep_done,
    input  wire write_enable,
    input  wire [17:0] engine0_left_re,
    input  wire [17:0] mutant_engine0_left_re,
    input  wire [17:0] engine0_left_im,
    input  wire [17:0] mutant_engine0_left_im,
    input  wire [15:0] engine0_right_re,
    input  wire [15:0] mutant_engine0_right_re,
    input  wire [15:0] engine0_right_im,
    input  wire [15:0] mutant_engine0_right_im,
    input  wire engine0_round_operand,
    input  wire mutant_engine0_round_operand,
    input  wire [25:0] engine0_rr_high,
    input  wire [25:0] mutant_engine0_rr_high,
    input  wire [25:0] engine0_rr_low,
    input  wire [25:0] mutant_engine0_rr_low,
    input  wire [25:0] engine0_ii_high,
    input  wire [25:0] mutant_engine0_ii_high,
    input  wire [25:0] engine0_ii_low,
    input  wire [25:0] mutant_engine0_ii_low,
    input  wire [25:0] engine0_ri_high,
    input  wire [25:0] mutant_engine0_ri_high,
    input  wire [25:0] engine0_ri_low,
    input  wire [25:0] mutant_engine0_ri_low,
    input  wire [25:0] engine0_ir_high,
    input  wire [25:0] mutant_engine0_ir_high,
    input  wire [25:0] engine0_ir_low,
    input  wire [25:0] mutant_engine0_ir_low,
    input  wire engine0_round_partial,
    input  wire mutant_engine0_round_partial,
    input  wire [34:0] engine0_result_re,
    input  wire [34:0] mutant_engine0_result_re,
    input  wire [34:0] engine0_result_im,
    input  wire [34:0] mutant_engine0_result_im,
    input  wire [17:0] engine1_left_re,
    input  wire [17:0] mutant_engine1_left_re,
    input  wire [17:0] engine1_left_im,
    input  wire [17:0] mutant_engine1_left_im,
    input  wire [15:0] engine1_right_re,
    input  wire [15:0] mutant_engine1_right_re,
    input  wire [15:0] engine1_right_im,
    input  wire [15:0] mutant_engine1_right_im,
    input  wire engine1_round_operand,
    input  wire mutant_engine1_round_operand,
    input  wire [25:0] engine1_rr_high,
    input  wire [25:0] mutant_engine1_rr_high,
    input  wire [25:0] engine1_rr_low,
    input  wire [25:0] mutant_engine1_rr_low,
    input  wire [25:0] engine1_ii_high,
    input  wire [25:0] mutant_engine1_ii_high,
    input  wire [25:0] engine1_ii_low,
    input  wire [25:0] mutant_engine1_ii_low,
    input  wire [25:0] engine1_ri_high,
    input  wire [25:0] mutant_engine1_ri_high,
    input  wire [25:0] engine1_ri_low,
    input  wire [25:0] mutant_engine1_ri_low,
    input  wire [25:0] engine1_ir_high,
    input  wire [25:0] mutant_engine1_ir_high,
    input  wire [25:0] engine1_ir_low,
    input  wire [25:0] mutant_engine1_ir_low,
    input  wire engine1_round_partial,
    input  wire mutant_engine1_round_partial,
    input  wire [34:0] engine1_result_re,
    input  wire [34:0] mutant_engine1_result_re,
    input  wire [34:0] engine1_result_im,
    input  wire [34:0] mutant_engine1_result_im,
    input  wire [32:0] scaled_re,
    input  wire [32:0] mutant_scaled_re,
    input  wire [32:0] scaled_im,
    input  wire [32:0] mutant_scaled_im,
    input  wire [31:0] amplitude_re,
    input  wire [31:0] mutant_amplitude_re,
    input  wire [31:0] amplitude_im,
    input  wire [31:0] mutant_amplitude_im,
    input  wire [26:0] cross_re_high,
    input  wire [26:0] mutant_cross_re_high,
    input  wire [26:0] cross_re_low,
    input  wire [26:0] mutant_cross_re_low,
    input  wire [26:0] cross_im_high,
    input  wire [26:0] mutant_cross_im_high,
    input  wire [26:0] cross_im_low,
    input  wire [26:0] mutant_cross_im_low,
    input  wire [36:0] cross_product,
    input  wire [36:0] mutant_cross_product,
    input  wire [127:0] taken_residual,
    input  wire [127:0] mutant_taken_residual,
    input  wire [127:0] update_data,
    input  wire [127:0] mutant_update_data,
    input  wire [127:0] residual_data,
    input  wire [127:0] mutant_residual_data,
    input  wire [63:0] history_write_data,
    input  wire [63:0] mutant_history_write_data,
    input  wire [23:0] build_re0,
    input  wire [23:0] mutant_build_re0,
    input  wire [16:0] current_re0,
    input  wire [16:0] mutant_current_re0,
    input  wire [23:0] build_im0,
    input  wire [23:0] mutant_build_im0,
    input  wire [16:0] current_im0,
    input  wire [16:0] mutant_current_im0,
    input  wire [23:0] build_re1,
    input  wire [23:0] mutant_build_re1,
    input  wire [16:0] current_re1,
    input  wire [16:0] mutant_current_re1,
    input  wire [23:0] build_im1,
    input  wire [23:0] mutant_build_im1,
    input  wire [16:0] current_im1,
    input  wire [16:0] mutant_current_im1,
    input  wire [23:0] build_re2,
    input  wire [23:0] mutant_build_re2,
    input  wire [16:0] current_re2,
    input  wire [16:0] mutant_current_re2,
    input  wire [23:0] build_im2,
    input  wire [23:0] mutant_build_im2,
    input  wire [16:0] current_im2,
    input  wire [16:0] mutant_current_im2,
    input  wire [23:0] build_re3,
    input  wire [23:0] mutant_build_re3,
    input  wire [16:0] current_re3,
    input  wire [16:0] mutant_current_re3,
    input  wire [23:0] build_im3,
    input  wire [23:0] mutant_build_im3,
    input  wire [16:0] current_im3,
    input  wire [16:0] mutant_current_im3,
    output wire violated
);

    // A slot issued in engine phase e uses engine e. Its operands are held at
    // stages 1 and 6, its products at 2 and 7 and its results at 3 and 8.
    wire engine0_operands_equal = engine0_left_re == mutant_engine0_left_re && engine0_left_im == mutant_engine0_left_im && engine0_right_re == mutant_engine0_right_re && engine0_right_im == mutant_engine0_right_im && engine0_round_operand == mutant_engine0_round_operand;
    wire engine0_products_equal = engine0_rr_high == mutant_engine0_rr_high && engine0_rr_low == mutant_engine0_rr_low && engine0_ii_high == mutant_engine0_ii_high && engine0_ii_low == mutant_engine0_ii_low && engine0_ri_high == mutant_engine0_ri_high && engine0_ri_low == mutant_engine0_ri_low && engine0_ir_high == mutant_engine0_ir_high && engine0_ir_low == mutant_engine0_ir_low && engine0_round_partial == mutant_engine0_round_partial;
    wire engine0_results_equal = engine0_result_re == mutant_engine0_result_re && engine0_result_im == mutant_engine0_result_im;
    wire engine1_operands_equal = engine1_left_re == mutant_engine1_left_re && engine1_left_im == mutant_engine1_left_im && engine1_right_re == mutant_engine1_right_re && engine1_right_im == mutant_engine1_right_im && engine1_round_operand == mutant_engine1_round_operand;
    wire engine1_products_equal = engine1_rr_high == mutant_engine1_rr_high && engine1_rr_low == mutant_engine1_rr_low && engine1_ii_high == mutant_engine1_ii_high && engine1_ii_low == mutant_engine1_ii_low && engine1_ri_high == mutant_engine1_ri_high && engine1_ri_low == mutant_engine1_ri_low && engine1_ir_high == mutant_engine1_ir_high && engine1_ir_low == mutant_engine1_ir_low && engine1_round_partial == mutant_engine1_round_partial;
    wire engine1_results_equal = engine1_result_re == mutant_engine1_result_re && engine1_result_im == mutant_engine1_result_im;

    wire engine1_turn = ~engine_phase;

    wire operands_differ = slot_valid[1] && !(engine1_turn ? engine1_operands_equal : engine0_operands_equal)
                        || slot_valid[6] && !(engine1_turn ? engine0_operands_equal : engine1_operands_equal);
    wire products_differ = slot_valid[2] && !(engine1_turn ? engine0_products_equal : engine1_products_equal)
                        || slot_valid[7] && !(engine1_turn ? engine1_products_equal : engine0_products_equal);
    wire results_differ  = slot_valid[3] && !(engine1_turn ? engine1_results_equal : engine0_results_equal)
                        || slot_valid[8] && !(engine1_turn ? engine0_results_equal : engine1_results_equal);

    // amplitude and detector stages
    wire stage4_differ = slot_valid[4] && !(scaled_re == mutant_scaled_re && scaled_im == mutant_scaled_im
                                            && cross_re_high == mutant_cross_re_high && cross_re_low == mutant_cross_re_low
                                            && cross_im_high == mutant_cross_im_high && cross_im_low == mutant_cross_im_low);
    wire stage5_differ = slot_valid[5] && !(amplitude_re == mutant_amplitude_re && amplitude_im == mutant_amplitude_im
                                            && cross_product == mutant_cross_product);

    // registers that every slot reads or loads only for its own use
    wire kept_differ = !(taken_residual == mutant_taken_residual && update_data == mutant_update_data && residual_data == mutant_residual_data && history_write_data == mutant_history_write_data && build_re0 == mutant_build_re0 && current_re0 == mutant_current_re0 && build_im0 == mutant_build_im0 && current_im0 == mutant_current_im0 && build_re1 == mutant_build_re1 && current_re1 == mutant_current_re1 && build_im1 == mutant_build_im1 && current_im1 == mutant_current_im1 && build_re2 == mutant_build_re2 && current_re2 == mutant_current_re2 && build_im2 == mutant_build_im2 && current_im2 == mutant_current_im2 && build_re3 == mutant_build_re3 && current_re3 == mutant_current_re3 && build_im3 == mutant_build_im3 && current_im3 == mutant_current_im3);

    // The amplitude stays zero through the sweep and the cycle after it,
    // in which the state RAMs take their last sweep write.
    wire amplitude_zero = amplitude_re == 32'd0 && amplitude_im == 32'd0
                       && mutant_amplitude_re == 32'd0 && mutant_amplitude_im == 32'd0;
    wire sweep_amplitude = (!sweep_done || write_enable && !slot_valid[5]) && !amplitude_zero;

    assign violated = operands_differ || products_differ || results_differ || stage4_differ || stage5_differ
                   || kept_differ || sweep_amplitude;

endmodule
