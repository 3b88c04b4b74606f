module alyssum_sync (
    input  logic        clk_smp,
    input  logic        rst_smp_n,
    input  logic        smp_valid,
    input  logic [63:0] smp_data,

    input  logic        clk_fec,
    input  logic        rst_fec_n,
    output logic        sym_valid,
    output logic [31:0] sym_data,
    input  logic        sym_ready,

    input  logic        desc_valid,
    input  logic [31:0] desc_data,
    output logic        desc_ready,

    input  logic        clk_ahb,
    input  logic        rst_ahb_n,
    input  logic        ahb_hsel,
    input  logic [11:0] ahb_haddr,
    input  logic [1:0]  ahb_htrans,
    input  logic        ahb_hwrite,
    input  logic [2:0]  ahb_hsize,
    input  logic [31:0] ahb_hwdata,
    input  logic        ahb_hready,
    output logic [31:0] ahb_hrdata,
    output logic        ahb_hreadyout,
    output logic        ahb_hresp,

    input  logic        scan_clk,
    input  logic        scan_mode,
    input  logic        scan_en,
    input  logic [7:0]  scan_in,
    output logic [7:0]  scan_out
);

    // clocks and resets
    logic smp_clock;
    logic fec_clock;
    logic ahb_clock;
    logic smp_rst_n;
    logic fec_rst_n;
    logic ahb_rst_n;

    clock_mux u_clk_smp_mux (
        .clk_functional (clk_smp),
        .clk_test       (scan_clk),
        .select_test    (scan_mode),
        .clk_out        (smp_clock)
    );

    clock_mux u_clk_fec_mux (
        .clk_functional (clk_fec),
        .clk_test       (scan_clk),
        .select_test    (scan_mode),
        .clk_out        (fec_clock)
    );

    clock_mux u_clk_ahb_mux (
        .clk_functional (clk_ahb),
        .clk_test       (scan_clk),
        .select_test    (scan_mode),
        .clk_out        (ahb_clock)
    );

    reset_sync u_rst_smp_sync (
        .clk       (smp_clock),
        .rst_in_n  (rst_smp_n),
        .scan_mode (scan_mode),
        .rst_out_n (smp_rst_n)
    );

    reset_sync u_rst_fec_sync (
        .clk       (fec_clock),
        .rst_in_n  (rst_fec_n),
        .scan_mode (scan_mode),
        .rst_out_n (fec_rst_n)
    );

    reset_sync u_rst_ahb_sync (
        .clk       (ahb_clock),
        .rst_in_n  (rst_ahb_n),
        .scan_mode (scan_mode),
        .rst_out_n (ahb_rst_n)
    );

    // scan chains are stitched in the layout
    assign scan_out = 8'h00;

    // configuration and status
    logic        cfg_enable;
    logic [23:0] cfg_sps;
    logic [7:0]  cfg_threshold;
    logic [2:0]  cfg_window;
    logic [3:0]  cfg_timing_kp;
    logic [3:0]  cfg_timing_ki;
    logic [3:0]  cfg_carrier_kp;
    logic [3:0]  cfg_carrier_ki;
    logic [4:0]  cfg_uw_errors;
    logic [15:0] cfg_unique_word0;
    logic [15:0] cfg_unique_word1;
    logic [15:0] cfg_unique_word2;
    logic [15:0] cfg_unique_word3;
    logic [2:0]  status_queued;
    logic        status_correlator_busy;
    logic        status_tracker_busy;
    logic [5:0]  status_listed;
    logic        count_header;
    logic        count_miss;
    logic        count_abort;

    // input stage
    logic [15:0] sample_count;
    logic        decim_valid;
    logic [15:0] decim_index;
    logic [31:0] decim_i;
    logic [31:0] decim_q;
    logic [1:0]  decimation;
    logic        replay_write_enable;
    logic [8:0]  replay_write_address;
    logic [31:0] replay_write_lo;
    logic [31:0] replay_write_hi;

    // search
    logic         search_valid;
    logic         search_ready;
    logic [127:0] search_taps;
    logic [7:0]   search_negative;
    logic [15:0]  search_nominal;
    logic [7:0]   search_delay;
    logic [1:0]   search_decimation;
    logic [2:0]   search_window;
    logic [7:0]   search_threshold;
    logic         found_valid;
    logic         found_hit;
    logic         found_late;
    logic [7:0]   found_timing;
    logic [15:0]  found_angle;
    logic         correlator_busy;

    // filter to peak detector
    logic         filter_enable;
    logic         filter_valid;
    logic [15:0]  filter_index;
    logic [63:0]  filter_i;
    logic [63:0]  filter_q;

    // results
    logic        result_valid;
    logic        result_ready;
    logic [3:0]  result_sequence;
    logic [7:0]  result_terminal;
    logic [1:0]  result_unique_word;
    logic [9:0]  result_length;
    logic        result_hit;
    logic        result_late;
    logic [15:0] result_nominal;
    logic [7:0]  result_timing;
    logic [15:0] result_angle;
    logic [31:0] result_chips;

    // tables
    logic        pn_read_enable;
    logic [7:0]  pn_read_address;
    logic [31:0] pn_read_data;
    logic        pn_enable0;
    logic        pn_write0;
    logic [7:0]  pn_address0;
    logic [31:0] pn_write_data0;
    logic [31:0] pn_read_data0;
    logic        drift_read_enable;
    logic [7:0]  drift_read_address;
    logic [31:0] drift_read_data;
    logic        drift_enable0;
    logic        drift_write0;
    logic [7:0]  drift_address0;
    logic [31:0] drift_write_data0;
    logic [31:0] drift_read_data0;
    logic        writeback_valid;
    logic        writeback_ready;
    logic [7:0]  writeback_terminal;
    logic [31:0] writeback_data;

    // replay reads
    logic        replay_read_enable;
    logic [8:0]  replay_read_address;
    logic [31:0] replay_read_lo;
    logic [31:0] replay_read_hi;

    // tracker to formatter
    logic        burst_valid;
    logic        burst_ready;
    logic [3:0]  burst_sequence;
    logic [7:0]  burst_terminal;
    logic        burst_hit;
    logic        burst_late;
    logic [7:0]  burst_timing;
    logic [7:0]  burst_angle;
    logic [15:0] burst_unique_word;
    logic [9:0]  burst_length;
    logic        symbol_valid;
    logic [11:0] symbol_i;
    logic [11:0] symbol_q;
    logic        symbol_last;
    logic        symbol_unique;
    logic        symbol_slip;
    logic [3:0]  symbol_mu;
    logic        symbol_room;
    logic        burst_cut;
    logic        format_flush;
    logic        unique_word_done;
    logic        unique_word_pass;

    // formatter to fifo
    logic        fifo_write_enable;
    logic [8:0]  fifo_write_address;
    logic [31:0] fifo_write_data;
    logic [9:0]  fifo_commit;
    logic [9:0]  fifo_read_pointer;
    logic        fifo_flush;
    logic        fifo_flush_busy;

    smp_input u_smp_input (
        .clk                  (smp_clock),
        .rst_n                (smp_rst_n),
        .smp_valid            (smp_valid),
        .smp_data             (smp_data),
        .decimation           (decimation),
        .sample_count         (sample_count),
        .decim_valid          (decim_valid),
        .decim_index          (decim_index),
        .decim_i              (decim_i),
        .decim_q              (decim_q),
        .replay_write_enable  (replay_write_enable),
        .replay_write_address (replay_write_address),
        .replay_write_lo      (replay_write_lo),
        .replay_write_hi      (replay_write_hi)
    );

    burst_sched u_burst_sched (
        .clk                (smp_clock),
        .rst_n              (smp_rst_n),
        .scan_en            (scan_en),
        .desc_valid         (desc_valid),
        .desc_data          (desc_data),
        .desc_ready         (desc_ready),
        .sample_count       (sample_count),
        .cfg_enable         (cfg_enable),
        .cfg_sps            (cfg_sps),
        .cfg_threshold      (cfg_threshold),
        .cfg_window         (cfg_window),
        .decimation         (decimation),
        .pn_read_enable     (pn_read_enable),
        .pn_read_address    (pn_read_address),
        .pn_read_data       (pn_read_data),
        .search_valid       (search_valid),
        .search_ready       (search_ready),
        .search_taps        (search_taps),
        .search_negative    (search_negative),
        .search_nominal     (search_nominal),
        .search_delay       (search_delay),
        .search_decimation  (search_decimation),
        .search_window      (search_window),
        .search_threshold   (search_threshold),
        .found_valid        (found_valid),
        .found_hit          (found_hit),
        .found_late         (found_late),
        .found_timing       (found_timing),
        .found_angle        (found_angle),
        .result_valid       (result_valid),
        .result_ready       (result_ready),
        .result_sequence    (result_sequence),
        .result_terminal    (result_terminal),
        .result_unique_word (result_unique_word),
        .result_length      (result_length),
        .result_hit         (result_hit),
        .result_late        (result_late),
        .result_nominal     (result_nominal),
        .result_timing      (result_timing),
        .result_angle       (result_angle),
        .result_chips       (result_chips),
        .status_queued      (status_queued)
    );

    corr_mf u_corr_mf (
        .clk             (smp_clock),
        .rst_n           (smp_rst_n),
        .scan_en         (scan_en),
        .decim_valid     (decim_valid),
        .decim_index     (decim_index),
        .decim_i         (decim_i),
        .decim_q         (decim_q),
        .search_take     (search_valid & search_ready),
        .search_taps     (search_taps),
        .search_negative (search_negative),
        .filter_enable   (filter_enable),
        .filter_valid    (filter_valid),
        .filter_index    (filter_index),
        .filter_i        (filter_i),
        .filter_q        (filter_q)
    );

    corr_peak u_corr_peak (
        .clk               (smp_clock),
        .rst_n             (smp_rst_n),
        .scan_en           (scan_en),
        .decim_valid       (decim_valid),
        .decim_index       (decim_index),
        .search_valid      (search_valid),
        .search_ready      (search_ready),
        .search_nominal    (search_nominal),
        .search_delay      (search_delay),
        .search_decimation (search_decimation),
        .search_window     (search_window),
        .search_threshold  (search_threshold),
        .filter_enable     (filter_enable),
        .filter_valid      (filter_valid),
        .filter_index      (filter_index),
        .filter_i          (filter_i),
        .filter_q          (filter_q),
        .found_valid       (found_valid),
        .found_hit         (found_hit),
        .found_late        (found_late),
        .found_timing      (found_timing),
        .found_angle       (found_angle),
        .correlator_busy   (correlator_busy)
    );

    assign status_correlator_busy = correlator_busy;

    tracker u_tracker (
        .clk                 (smp_clock),
        .rst_n               (smp_rst_n),
        .sample_count        (sample_count),
        .cfg_sps             (cfg_sps),
        .cfg_timing_kp       (cfg_timing_kp),
        .cfg_timing_ki       (cfg_timing_ki),
        .cfg_carrier_kp      (cfg_carrier_kp),
        .cfg_carrier_ki      (cfg_carrier_ki),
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
        .replay_read_lo      (replay_read_lo),
        .replay_read_hi      (replay_read_hi),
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
        .symbol_i            (symbol_i),
        .symbol_q            (symbol_q),
        .symbol_last         (symbol_last),
        .symbol_unique       (symbol_unique),
        .symbol_slip         (symbol_slip),
        .symbol_mu           (symbol_mu),
        .symbol_room         (symbol_room),
        .burst_cut           (burst_cut),
        .format_flush        (format_flush),
        .unique_word_done    (unique_word_done),
        .unique_word_pass    (unique_word_pass),
        .tracker_busy        (status_tracker_busy)
    );

    sym_format u_sym_format (
        .clk                (smp_clock),
        .rst_n              (smp_rst_n),
        .cfg_uw_errors      (cfg_uw_errors),
        .burst_valid        (burst_valid),
        .burst_ready        (burst_ready),
        .burst_sequence     (burst_sequence),
        .burst_terminal     (burst_terminal),
        .burst_hit          (burst_hit),
        .burst_late         (burst_late),
        .burst_timing       (burst_timing),
        .burst_angle        (burst_angle),
        .burst_unique_word  (burst_unique_word),
        .burst_length       (burst_length),
        .symbol_valid       (symbol_valid),
        .symbol_i           (symbol_i),
        .symbol_q           (symbol_q),
        .symbol_last        (symbol_last),
        .symbol_unique      (symbol_unique),
        .symbol_slip        (symbol_slip),
        .symbol_mu          (symbol_mu),
        .symbol_room        (symbol_room),
        .burst_cut          (burst_cut),
        .format_flush       (format_flush),
        .unique_word_done   (unique_word_done),
        .unique_word_pass   (unique_word_pass),
        .fifo_write_enable  (fifo_write_enable),
        .fifo_write_address (fifo_write_address),
        .fifo_write_data    (fifo_write_data),
        .fifo_commit        (fifo_commit),
        .fifo_read_pointer  (fifo_read_pointer),
        .fifo_flush         (fifo_flush),
        .fifo_flush_busy    (fifo_flush_busy),
        .status_listed      (status_listed),
        .count_header       (count_header),
        .count_miss         (count_miss),
        .count_abort        (count_abort)
    );

    sym_fifo u_sym_fifo (
        .clk_write          (smp_clock),
        .rst_write_n        (smp_rst_n),
        .clk_read           (fec_clock),
        .rst_read_n         (fec_rst_n),
        .fifo_write_enable  (fifo_write_enable),
        .fifo_write_address (fifo_write_address),
        .fifo_write_data    (fifo_write_data),
        .fifo_commit        (fifo_commit),
        .fifo_read_pointer  (fifo_read_pointer),
        .fifo_flush         (fifo_flush),
        .fifo_flush_busy    (fifo_flush_busy),
        .sym_valid          (sym_valid),
        .sym_data           (sym_data),
        .sym_ready          (sym_ready)
    );

    ahb_regs u_ahb_regs (
        .clk_ahb                (ahb_clock),
        .rst_ahb_n              (ahb_rst_n),
        .rst_ahb_pin_n          (rst_ahb_n),
        .ahb_hsel               (ahb_hsel),
        .ahb_haddr              (ahb_haddr),
        .ahb_htrans             (ahb_htrans),
        .ahb_hwrite             (ahb_hwrite),
        .ahb_hsize              (ahb_hsize),
        .ahb_hwdata             (ahb_hwdata),
        .ahb_hready             (ahb_hready),
        .ahb_hrdata             (ahb_hrdata),
        .ahb_hreadyout          (ahb_hreadyout),
        .ahb_hresp              (ahb_hresp),
        .clk                    (smp_clock),
        .rst_n                  (smp_rst_n),
        .cfg_enable             (cfg_enable),
        .cfg_sps                (cfg_sps),
        .cfg_threshold          (cfg_threshold),
        .cfg_window             (cfg_window),
        .cfg_timing_kp          (cfg_timing_kp),
        .cfg_timing_ki          (cfg_timing_ki),
        .cfg_carrier_kp         (cfg_carrier_kp),
        .cfg_carrier_ki         (cfg_carrier_ki),
        .cfg_uw_errors          (cfg_uw_errors),
        .cfg_unique_word0       (cfg_unique_word0),
        .cfg_unique_word1       (cfg_unique_word1),
        .cfg_unique_word2       (cfg_unique_word2),
        .cfg_unique_word3       (cfg_unique_word3),
        .status_queued          (status_queued),
        .status_correlator_busy (status_correlator_busy),
        .status_tracker_busy    (status_tracker_busy),
        .status_listed          (status_listed),
        .count_header           (count_header),
        .count_miss             (count_miss),
        .count_abort            (count_abort),
        .pn_read_enable         (pn_read_enable),
        .pn_read_address        (pn_read_address),
        .pn_enable0             (pn_enable0),
        .pn_write0              (pn_write0),
        .pn_address0            (pn_address0),
        .pn_write_data0         (pn_write_data0),
        .pn_read_data0          (pn_read_data0),
        .drift_read_enable      (drift_read_enable),
        .drift_read_address     (drift_read_address),
        .drift_enable0          (drift_enable0),
        .drift_write0           (drift_write0),
        .drift_address0         (drift_address0),
        .drift_write_data0      (drift_write_data0),
        .drift_read_data0       (drift_read_data0),
        .writeback_valid        (writeback_valid),
        .writeback_ready        (writeback_ready),
        .writeback_terminal     (writeback_terminal),
        .writeback_data         (writeback_data)
    );

    // memories
    sram_512x32 u_replay_lo (
        .clk0        (smp_clock),
        .rst0_n      (smp_rst_n),
        .enable0     (replay_write_enable),
        .write0      (1'b1),
        .address0    (replay_write_address),
        .write_data0 (replay_write_lo),
        .read_data0  (),
        .clk1        (smp_clock),
        .rst1_n      (smp_rst_n),
        .enable1     (replay_read_enable),
        .address1    (replay_read_address),
        .read_data1  (replay_read_lo)
    );

    sram_512x32 u_replay_hi (
        .clk0        (smp_clock),
        .rst0_n      (smp_rst_n),
        .enable0     (replay_write_enable),
        .write0      (1'b1),
        .address0    (replay_write_address),
        .write_data0 (replay_write_hi),
        .read_data0  (),
        .clk1        (smp_clock),
        .rst1_n      (smp_rst_n),
        .enable1     (replay_read_enable),
        .address1    (replay_read_address),
        .read_data1  (replay_read_hi)
    );

    sram_256x32 u_pn_table (
        .clk0        (smp_clock),
        .rst0_n      (smp_rst_n),
        .enable0     (pn_enable0),
        .write0      (pn_write0),
        .address0    (pn_address0),
        .write_data0 (pn_write_data0),
        .read_data0  (pn_read_data0),
        .clk1        (smp_clock),
        .rst1_n      (smp_rst_n),
        .enable1     (pn_read_enable),
        .address1    (pn_read_address),
        .read_data1  (pn_read_data)
    );

    sram_256x32 u_drift_table (
        .clk0        (smp_clock),
        .rst0_n      (smp_rst_n),
        .enable0     (drift_enable0),
        .write0      (drift_write0),
        .address0    (drift_address0),
        .write_data0 (drift_write_data0),
        .read_data0  (drift_read_data0),
        .clk1        (smp_clock),
        .rst1_n      (smp_rst_n),
        .enable1     (drift_read_enable),
        .address1    (drift_read_address),
        .read_data1  (drift_read_data)
    );

endmodule
