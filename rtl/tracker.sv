module tracker (
    input  logic        clk,
    input  logic        rst_n,

    input  logic [15:0] sample_count,
    input  logic [23:0] cfg_sps,
    input  logic [3:0]  cfg_timing_kp,
    input  logic [3:0]  cfg_timing_ki,
    input  logic [3:0]  cfg_carrier_kp,
    input  logic [3:0]  cfg_carrier_ki,
    input  logic [15:0] cfg_unique_word0,
    input  logic [15:0] cfg_unique_word1,
    input  logic [15:0] cfg_unique_word2,
    input  logic [15:0] cfg_unique_word3,

    input  logic        result_valid,
    output logic        result_ready,
    input  logic [3:0]  result_sequence,
    input  logic [7:0]  result_terminal,
    input  logic [1:0]  result_unique_word,
    input  logic [9:0]  result_length,
    input  logic        result_hit,
    input  logic        result_late,
    input  logic [15:0] result_nominal,
    input  logic [7:0]  result_timing,
    input  logic [15:0] result_angle,
    input  logic [31:0] result_chips,

    output logic        replay_read_enable,
    output logic [8:0]  replay_read_address,
    input  logic [31:0] replay_read_lo,
    input  logic [31:0] replay_read_hi,

    output logic        drift_read_enable,
    output logic [7:0]  drift_read_address,
    input  logic [31:0] drift_read_data,
    output logic        writeback_valid,
    input  logic        writeback_ready,
    output logic [7:0]  writeback_terminal,
    output logic [31:0] writeback_data,

    output logic        burst_valid,
    input  logic        burst_ready,
    output logic [3:0]  burst_sequence,
    output logic [7:0]  burst_terminal,
    output logic        burst_hit,
    output logic        burst_late,
    output logic [7:0]  burst_timing,
    output logic [7:0]  burst_angle,
    output logic [15:0] burst_unique_word,
    output logic [9:0]  burst_length,
    output logic        symbol_valid,
    output logic [11:0] symbol_i,
    output logic [11:0] symbol_q,
    output logic        symbol_last,
    output logic        symbol_unique,
    output logic        symbol_slip,
    output logic [3:0]  symbol_mu,
    input  logic        symbol_room,
    output logic        burst_cut,
    input  logic        format_flush,
    input  logic        unique_word_done,
    input  logic        unique_word_pass,
    output logic        tracker_busy
);

    logic               load;
    logic [17:0]        position_start;
    logic [15:0]        drift_start;
    logic [16:0]        frequency_start;
    logic               sample_valid;
    logic               nco_step;
    logic               strobe_next;
    logic [1:0]         lane_offset_copy0;
    logic [1:0]         lane_offset_copy1;
    logic [1:0]         lane_offset_copy2;
    logic [1:0]         lane_offset_copy3;
    logic [4:0]         mu;
    logic               slip;
    logic               phase_advance;
    logic               detect_valid;
    logic               known;
    logic               known_bit;
    logic               seed;
    logic               seed_last;
    logic               loop_valid;
    logic               decision_i;
    logic               decision_q;
    logic signed [12:0] interp_i;
    logic signed [12:0] interp_q;
    logic signed [10:0] deriv_i;
    logic signed [10:0] deriv_q;
    logic signed [13:0] slope_i;
    logic signed [13:0] slope_q;
    logic [15:0]        drift_final;
    logic [15:0]        frequency_final;

    trk_ctrl u_ctrl (
        .clk                 (clk),
        .rst_n               (rst_n),
        .sample_count        (sample_count),
        .cfg_sps             (cfg_sps),
        .cfg_unique_word0    (cfg_unique_word0),
        .cfg_unique_word1    (cfg_unique_word1),
        .cfg_unique_word2    (cfg_unique_word2),
        .cfg_unique_word3    (cfg_unique_word3),
        .result_valid        (result_valid),
        .result_ready        (result_ready),
        .result_sequence     (result_sequence),
        .result_terminal     (result_terminal),
        .result_unique_word  (result_unique_word),
        .result_length       (result_length),
        .result_hit          (result_hit),
        .result_late         (result_late),
        .result_nominal      (result_nominal),
        .result_timing       (result_timing),
        .result_angle        (result_angle),
        .result_chips        (result_chips),
        .replay_read_enable  (replay_read_enable),
        .replay_read_address (replay_read_address),
        .drift_read_enable   (drift_read_enable),
        .drift_read_address  (drift_read_address),
        .drift_read_data     (drift_read_data),
        .writeback_valid     (writeback_valid),
        .writeback_ready     (writeback_ready),
        .writeback_terminal  (writeback_terminal),
        .writeback_data      (writeback_data),
        .burst_valid         (burst_valid),
        .burst_ready         (burst_ready),
        .burst_sequence      (burst_sequence),
        .burst_terminal      (burst_terminal),
        .burst_hit           (burst_hit),
        .burst_late          (burst_late),
        .burst_timing        (burst_timing),
        .burst_angle         (burst_angle),
        .burst_unique_word   (burst_unique_word),
        .burst_length        (burst_length),
        .symbol_valid        (symbol_valid),
        .symbol_last         (symbol_last),
        .symbol_unique       (symbol_unique),
        .symbol_slip         (symbol_slip),
        .symbol_mu           (symbol_mu),
        .symbol_room         (symbol_room),
        .burst_cut           (burst_cut),
        .format_flush        (format_flush),
        .unique_word_done    (unique_word_done),
        .unique_word_pass    (unique_word_pass),
        .tracker_busy        (tracker_busy),
        .load                (load),
        .position_start      (position_start),
        .drift_start         (drift_start),
        .frequency_start     (frequency_start),
        .sample_valid        (sample_valid),
        .nco_step            (nco_step),
        .strobe_next         (strobe_next),
        .slip                (slip),
        .mu                  (mu[4:1]),
        .phase_advance       (phase_advance),
        .detect_valid        (detect_valid),
        .known               (known),
        .known_bit           (known_bit),
        .seed                (seed),
        .seed_last           (seed_last),
        .drift_final         (drift_final),
        .frequency_final     (frequency_final)
    );

    trk_timing u_timing (
        .clk               (clk),
        .rst_n             (rst_n),
        .cfg_sps           (cfg_sps),
        .cfg_timing_kp     (cfg_timing_kp),
        .cfg_timing_ki     (cfg_timing_ki),
        .load              (load),
        .position_start    (position_start),
        .drift_start       (drift_start),
        .nco_step          (nco_step),
        .strobe_next       (strobe_next),
        .lane_offset_copy0 (lane_offset_copy0),
        .lane_offset_copy1 (lane_offset_copy1),
        .lane_offset_copy2 (lane_offset_copy2),
        .lane_offset_copy3 (lane_offset_copy3),
        .mu                (mu),
        .slip              (slip),
        .error_valid       (loop_valid),
        .decision_i        (decision_i),
        .decision_q        (decision_q),
        .slope_i           (slope_i),
        .slope_q           (slope_q),
        .drift_final       (drift_final)
    );

    trk_resamp u_resamp (
        .clk               (clk),
        .sample_valid      (sample_valid),
        .replay_lo         (replay_read_lo),
        .replay_hi         (replay_read_hi),
        .lane_offset_copy0 (lane_offset_copy0),
        .lane_offset_copy1 (lane_offset_copy1),
        .lane_offset_copy2 (lane_offset_copy2),
        .lane_offset_copy3 (lane_offset_copy3),
        .mu                (mu),
        .interp_i          (interp_i),
        .interp_q          (interp_q),
        .deriv_i           (deriv_i),
        .deriv_q           (deriv_q)
    );

    trk_carrier u_carrier (
        .clk             (clk),
        .rst_n           (rst_n),
        .cfg_carrier_kp  (cfg_carrier_kp),
        .cfg_carrier_ki  (cfg_carrier_ki),
        .load            (load),
        .frequency_start (frequency_start),
        .phase_advance   (phase_advance),
        .interp_i        (interp_i),
        .interp_q        (interp_q),
        .deriv_i         (deriv_i),
        .deriv_q         (deriv_q),
        .detect_valid    (detect_valid),
        .known           (known),
        .known_bit       (known_bit),
        .seed            (seed),
        .seed_last       (seed_last),
        .loop_valid      (loop_valid),
        .decision_i      (decision_i),
        .decision_q      (decision_q),
        .slope_i         (slope_i),
        .slope_q         (slope_q),
        .symbol_i        (symbol_i),
        .symbol_q        (symbol_q),
        .frequency_final (frequency_final)
    );

endmodule
