// -----------------------------------------------------------------------------
// mdu.sv : macroblock decision unit, top level
// -----------------------------------------------------------------------------
module mdu #(
  parameter int ENGINES = 12
) (
  input  logic          core_clk,
  input  logic          fabric_clk,
  input  logic          core_rst_n,
  input  logic          fabric_rst_n,

  // pixel stream
  input  logic          pix_valid,
  output logic          pix_ready,
  input  logic [63:0]   pix_data,
  input  logic [1:0]    pix_kind,
  input  logic          pix_last,

  // descriptor
  output logic          desc_valid,
  input  logic          desc_ready,
  output logic [127:0]  desc_data,

  // AHB-Lite slave
  input  logic          ahb_hsel,
  input  logic [7:0]    ahb_haddr,
  input  logic [1:0]    ahb_htrans,
  input  logic          ahb_hwrite,
  // the size is not decoded
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]    ahb_hsize,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0]   ahb_hwdata,
  input  logic          ahb_hready,
  output logic [31:0]   ahb_hrdata,
  output logic          ahb_hreadyout,
  output logic          ahb_hresp,

  // test, the chains are stitched after placement
  input  logic          scan_en,
  input  logic          test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]    scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]    scan_out
);

  // ---------------------------------------------------------------------------
  // Resets and test controls
  // ---------------------------------------------------------------------------

  logic core_reset_n;
  logic fabric_reset_n;
  logic test_enable;

  mdu_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_reset_n)
  );

  mdu_reset_sync u_fabric_reset_sync (
    .clk       (fabric_clk),
    .rst_in_n  (fabric_rst_n),
    .test_mode (test_mode),
    .rst_out_n (fabric_reset_n)
  );

  // Every clock gate is forced open in scan shift only, so a capture sees
  // the gates' own enables
  assign test_enable = scan_en;
  assign scan_out    = 8'd0;

  // ---------------------------------------------------------------------------
  // Configuration and status
  // ---------------------------------------------------------------------------

  logic        commit;
  logic [15:0] software_lambda;
  logic [1:0]  software_type;
  logic [1:0]  software_refdist;
  logic [6:0]  software_width;
  logic [5:0]  software_height;
  logic        status_busy;
  logic        status_taken;
  logic        status_need;
  logic        status_error;
  logic [7:0]  status_picture;

  logic        cfg_valid;
  logic        cfg_index;
  logic        cfg_take;
  logic [7:0]  cfg_take_picture;
  logic [15:0] cfg_lambda0;
  logic [1:0]  cfg_type0;
  logic [1:0]  cfg_refdist0;
  logic [6:0]  cfg_width0;
  logic [5:0]  cfg_height0;
  logic [15:0] cfg_lambda1;
  logic [1:0]  cfg_type1;
  logic [1:0]  cfg_refdist1;
  logic [6:0]  cfg_width1;
  logic [5:0]  cfg_height1;
  logic        stream_error;

  logic        mbist_start;
  logic [5:0]  software_banks;
  logic        software_inject;
  logic [2:0]  software_inject_bank;
  logic [7:0]  software_inject_address;
  logic [5:0]  software_inject_bit;
  logic        mbist_running;
  logic        mbist_done;
  logic        mbist_aborted;
  logic        mbist_refused;
  logic [5:0]  mbist_status_fail;
  logic [2:0]  mbist_status_first_bank;
  logic [7:0]  mbist_status_first_address;

  mdu_ahb_slave u_ahb_slave (
    .clk                  (fabric_clk),
    .rst_n                (fabric_reset_n),
    .test_enable          (test_enable),
    .ahb_hsel             (ahb_hsel),
    .ahb_haddr            (ahb_haddr),
    .ahb_htrans           (ahb_htrans),
    .ahb_hwdata           (ahb_hwdata),
    .ahb_hwrite           (ahb_hwrite),
    .ahb_hready           (ahb_hready),
    .ahb_hrdata           (ahb_hrdata),
    .ahb_hreadyout        (ahb_hreadyout),
    .ahb_hresp            (ahb_hresp),
    .commit               (commit),
    .software_lambda      (software_lambda),
    .software_type        (software_type),
    .software_refdist     (software_refdist),
    .software_width       (software_width),
    .software_height      (software_height),
    .status_busy          (status_busy),
    .status_taken         (status_taken),
    .status_need          (status_need),
    .status_error         (status_error),
    .status_picture       (status_picture),
    .mbist_start          (mbist_start),
    .mbist_banks          (software_banks),
    .mbist_inject         (software_inject),
    .mbist_inject_bank    (software_inject_bank),
    .mbist_inject_address (software_inject_address),
    .mbist_inject_bit     (software_inject_bit),
    .mbist_running        (mbist_running),
    .mbist_done           (mbist_done),
    .mbist_aborted        (mbist_aborted),
    .mbist_refused        (mbist_refused),
    .mbist_fail           (mbist_status_fail),
    .mbist_first_bank     (mbist_status_first_bank),
    .mbist_first_address  (mbist_status_first_address)
  );

  mdu_config_cdc u_config_cdc (
    .test_enable      (test_enable),
    .fabric_clk       (fabric_clk),
    .fabric_rst_n     (fabric_reset_n),
    .commit           (commit),
    .software_lambda  (software_lambda),
    .software_type    (software_type),
    .software_refdist (software_refdist),
    .software_width   (software_width),
    .software_height  (software_height),
    .status_busy      (status_busy),
    .status_taken     (status_taken),
    .status_need      (status_need),
    .status_error     (status_error),
    .status_picture   (status_picture),
    .core_clk         (core_clk),
    .core_rst_n       (core_reset_n),
    .cfg_take         (cfg_take),
    .cfg_take_picture (cfg_take_picture),
    .stream_error     (stream_error),
    .cfg_valid        (cfg_valid),
    .cfg_index        (cfg_index),
    .cfg_lambda0      (cfg_lambda0),
    .cfg_type0        (cfg_type0),
    .cfg_refdist0     (cfg_refdist0),
    .cfg_width0       (cfg_width0),
    .cfg_height0      (cfg_height0),
    .cfg_lambda1      (cfg_lambda1),
    .cfg_type1        (cfg_type1),
    .cfg_refdist1     (cfg_refdist1),
    .cfg_width1       (cfg_width1),
    .cfg_height1      (cfg_height1)
  );

  // ---------------------------------------------------------------------------
  // Memory test
  // ---------------------------------------------------------------------------

  logic       mbist_request;
  logic [5:0] mbist_banks;
  logic       mbist_inject_enable;
  logic [2:0] mbist_inject_bank;
  logic [7:0] mbist_inject_address;
  logic [5:0] mbist_inject_bit;
  logic       mbist_testing;
  logic       mbist_refuse;
  logic       mbist_finish;
  logic [5:0] mbist_result_fail;
  logic [2:0] mbist_result_first_bank;
  logic [7:0] mbist_result_first_address;
  logic       core_idle;
  logic       loader_idle;
  logic       search_idle;
  logic       decision_empty;
  logic       ready_hold;
  logic       loader_restart;

  logic       mbist_on;
  logic [5:0] mbist_access;
  logic       mbist_write;
  logic       mbist_value;
  logic       mbist_checker;
  logic [7:0] mbist_address;
  logic [5:0] mbist_inject;
  logic [5:0] mbist_inject_bit_broadcast;
  logic [5:0] mbist_fail;

  mdu_mbist_cdc u_mbist_cdc (
    .test_enable             (test_enable),
    .fabric_clk              (fabric_clk),
    .fabric_rst_n            (fabric_reset_n),
    .start                   (mbist_start),
    .software_banks          (software_banks),
    .software_inject         (software_inject),
    .software_inject_bank    (software_inject_bank),
    .software_inject_address (software_inject_address),
    .software_inject_bit     (software_inject_bit),
    .status_running          (mbist_running),
    .status_done             (mbist_done),
    .status_aborted          (mbist_aborted),
    .status_refused          (mbist_refused),
    .status_fail             (mbist_status_fail),
    .status_first_bank       (mbist_status_first_bank),
    .status_first_address    (mbist_status_first_address),
    .core_clk                (core_clk),
    .core_rst_n              (core_reset_n),
    .testing                 (mbist_testing),
    .refuse                  (mbist_refuse),
    .finish                  (mbist_finish),
    .fail                    (mbist_result_fail),
    .first_bank              (mbist_result_first_bank),
    .first_address           (mbist_result_first_address),
    .request                 (mbist_request),
    .banks                   (mbist_banks),
    .inject                  (mbist_inject_enable),
    .inject_bank             (mbist_inject_bank),
    .inject_address          (mbist_inject_address),
    .inject_bit              (mbist_inject_bit)
  );

  assign core_idle = loader_idle & search_idle & decision_empty;

  mdu_mbist u_mbist (
    .clk              (core_clk),
    .rst_n            (core_reset_n),
    .test_mode        (test_mode),
    .test_enable      (test_enable),
    .request          (mbist_request),
    .banks            (mbist_banks),
    .inject           (mbist_inject_enable),
    .inject_bank      (mbist_inject_bank),
    .inject_address   (mbist_inject_address),
    .inject_bit       (mbist_inject_bit),
    .core_idle        (core_idle),
    .ready_hold       (ready_hold),
    .restart          (loader_restart),
    .testing          (mbist_testing),
    .refuse           (mbist_refuse),
    .finish           (mbist_finish),
    .fail             (mbist_result_fail),
    .first_bank       (mbist_result_first_bank),
    .first_address    (mbist_result_first_address),
    .mbist_on         (mbist_on),
    .mbist_access     (mbist_access),
    .mbist_write      (mbist_write),
    .mbist_value      (mbist_value),
    .mbist_checker    (mbist_checker),
    .mbist_address    (mbist_address),
    .mbist_inject     (mbist_inject),
    .mbist_inject_bit (mbist_inject_bit_broadcast),
    .mbist_fail       (mbist_fail)
  );

  // ---------------------------------------------------------------------------
  // Loader, banks and current buffer
  // ---------------------------------------------------------------------------

  logic        bank_write;
  logic        bank_write_set;
  logic        bank_write_polarity;
  logic [7:0]  bank_write_address;
  logic        cur_write;
  logic [5:0]  cur_write_address;
  logic [63:0] write_data;
  logic        cur_write_hold;
  logic        next_valid;
  logic        next_set;
  logic [5:0]  next_mb_x;
  logic [5:0]  next_mb_y;
  logic        next_first;
  logic        next_picture;
  logic        mb_take;
  logic        set_release;

  logic        ref_read;
  logic        ref_read_set;
  logic        ref_read_polarity;
  logic [7:0]  ref_read_address;
  logic [1:0]  ref_read_index;
  logic        ref_read_shift;
  logic [63:0] ref_word;
  logic [1:0]  ref_index;
  logic        cur_read;
  logic [5:0]  cur_read_address;
  logic [1:0]  cur_step;
  logic [63:0] cur_word;

  mdu_ref_loader u_ref_loader (
    .clk                 (core_clk),
    .rst_n               (core_reset_n),
    .pix_valid           (pix_valid),
    .pix_ready           (pix_ready),
    .pix_data            (pix_data),
    .pix_kind            (pix_kind),
    .pix_last            (pix_last),
    .bank_write          (bank_write),
    .bank_write_set      (bank_write_set),
    .bank_write_polarity (bank_write_polarity),
    .bank_write_address  (bank_write_address),
    .cur_write           (cur_write),
    .cur_write_address   (cur_write_address),
    .write_data          (write_data),
    .cur_write_hold      (cur_write_hold),
    .next_valid          (next_valid),
    .next_set            (next_set),
    .next_mb_x           (next_mb_x),
    .next_mb_y           (next_mb_y),
    .next_first          (next_first),
    .next_picture        (next_picture),
    .mb_take             (mb_take),
    .set_release         (set_release),
    .ready_hold          (ready_hold),
    .restart             (loader_restart),
    .idle                (loader_idle),
    .stream_error        (stream_error)
  );

  mdu_ref_store u_ref_store (
    .clk              (core_clk),
    .rst_n            (core_reset_n),
    .test_enable      (test_enable),
    .read             (ref_read),
    .read_set         (ref_read_set),
    .read_polarity    (ref_read_polarity),
    .read_address     (ref_read_address),
    .read_index       (ref_read_index),
    .read_shift       (ref_read_shift),
    .write            (bank_write),
    .write_set        (bank_write_set),
    .write_polarity   (bank_write_polarity),
    .write_address    (bank_write_address),
    .write_data       (write_data),
    .ref_word         (ref_word),
    .ref_index        (ref_index),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .mbist_on         (mbist_on),
    .mbist_access     (mbist_access[3:0]),
    .mbist_write      (mbist_write),
    .mbist_value      (mbist_value),
    .mbist_checker    (mbist_checker),
    .mbist_address    (mbist_address),
    .mbist_inject     (mbist_inject[3:0]),
    .mbist_inject_bit (mbist_inject_bit_broadcast),
    .mbist_fail       (mbist_fail[3:0])
  );

  mdu_cur_buffer u_cur_buffer (
    .clk              (core_clk),
    .rst_n            (core_reset_n),
    .test_enable      (test_enable),
    .read             (cur_read),
    .read_address     (cur_read_address),
    .step             (cur_step),
    .write            (cur_write),
    .write_address    (cur_write_address),
    .write_data       (write_data),
    .cur_word         (cur_word),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .mbist_on         (mbist_on),
    .mbist_access     (mbist_access[4]),
    .mbist_write      (mbist_write),
    .mbist_value      (mbist_value),
    .mbist_checker    (mbist_checker),
    .mbist_address    (mbist_address[5:0]),
    .mbist_inject     (mbist_inject[4]),
    .mbist_inject_bit (mbist_inject_bit_broadcast),
    .mbist_fail       (mbist_fail[4])
  );

  // ---------------------------------------------------------------------------
  // Search control, broadcast and engines
  // ---------------------------------------------------------------------------

  logic       mb_start;
  logic [5:0] mb_x;
  logic [5:0] mb_y;
  logic       mb_first;
  logic       mb_set;
  logic       desc_done;

  logic       slot_add;
  logic       slot_half;
  logic       slot_lower;
  logic       slot_odd;
  logic       slot_unload;
  logic       result_start;
  logic       result_set;
  logic       result_field;
  logic       result_polarity;
  logic [6:0] result_dx;
  logic [5:0] result_dy;
  logic       result_first;
  logic       result_last;
  logic       engine_clk;
  logic       engine_enable;

  logic [ENGINES-1:0][63:0] engine_ref_word;
  logic [ENGINES-1:0][1:0]  engine_ref_index;
  logic [ENGINES-1:0][63:0] engine_cur_word;
  logic [ENGINES-1:0]       engine_add;
  logic [ENGINES-1:0]       engine_half;
  logic [ENGINES-1:0]       engine_lower;
  logic [ENGINES-1:0]       engine_odd;
  logic [ENGINES-1:0]       engine_unload;

  logic        cand_valid;
  logic        cand_first;
  logic        cand_last;
  logic        cand_set;
  logic        cand_field;
  logic        cand_polarity;
  logic [6:0]  cand_dx;
  logic [5:0]  cand_dy;
  logic [15:0] cand_sad_even;
  logic [15:0] cand_sad_odd;

  mdu_search_ctrl #(
    .ENGINES (ENGINES)
  ) u_search_ctrl (
    .clk               (core_clk),
    .rst_n             (core_reset_n),
    .test_enable       (test_enable),
    .cfg_valid         (cfg_valid),
    .cfg_type0         (cfg_type0),
    .cfg_width0        (cfg_width0),
    .cfg_height0       (cfg_height0),
    .cfg_type1         (cfg_type1),
    .cfg_width1        (cfg_width1),
    .cfg_height1       (cfg_height1),
    .cfg_index         (cfg_index),
    .cfg_take          (cfg_take),
    .cfg_take_picture  (cfg_take_picture),
    .mb_start          (mb_start),
    .mb_x              (mb_x),
    .mb_y              (mb_y),
    .mb_first          (mb_first),
    .mb_set            (mb_set),
    .desc_done         (desc_done),
    .idle              (search_idle),
    .next_valid        (next_valid),
    .next_set          (next_set),
    .next_mb_x         (next_mb_x),
    .next_mb_y         (next_mb_y),
    .next_first        (next_first),
    .next_picture      (next_picture),
    .mb_take           (mb_take),
    .set_release       (set_release),
    .cur_write_hold    (cur_write_hold),
    .ref_read          (ref_read),
    .ref_read_set      (ref_read_set),
    .ref_read_polarity (ref_read_polarity),
    .ref_read_address  (ref_read_address),
    .ref_read_index    (ref_read_index),
    .ref_read_shift    (ref_read_shift),
    .cur_read          (cur_read),
    .cur_read_address  (cur_read_address),
    .cur_step          (cur_step),
    .slot_add          (slot_add),
    .slot_half         (slot_half),
    .slot_lower        (slot_lower),
    .slot_odd          (slot_odd),
    .slot_unload       (slot_unload),
    .result_start      (result_start),
    .result_set        (result_set),
    .result_field      (result_field),
    .result_polarity   (result_polarity),
    .result_dx         (result_dx),
    .result_dy         (result_dy),
    .result_first      (result_first),
    .result_last       (result_last),
    .engine_clk        (engine_clk),
    .engine_enable     (engine_enable)
  );

  mdu_broadcast #(
    .ENGINES (ENGINES)
  ) u_broadcast (
    .clk              (engine_clk),
    .rst_n            (core_reset_n),
    .ref_word         (ref_word),
    .ref_index        (ref_index),
    .cur_word         (cur_word),
    .slot_add         (slot_add),
    .slot_half        (slot_half),
    .slot_lower       (slot_lower),
    .slot_odd         (slot_odd),
    .slot_unload      (slot_unload),
    .engine_ref_word  (engine_ref_word),
    .engine_ref_index (engine_ref_index),
    .engine_cur_word  (engine_cur_word),
    .engine_add       (engine_add),
    .engine_half      (engine_half),
    .engine_lower     (engine_lower),
    .engine_odd       (engine_odd),
    .engine_unload    (engine_unload)
  );

  mdu_sad_array #(
    .ENGINES (ENGINES)
  ) u_sad_array (
    .clk              (engine_clk),
    .free_clk         (core_clk),
    .rst_n            (core_reset_n),
    .test_enable      (test_enable),
    .engine_enable    (engine_enable),
    .engine_ref_word  (engine_ref_word),
    .engine_ref_index (engine_ref_index),
    .engine_cur_word  (engine_cur_word),
    .engine_add       (engine_add),
    .engine_half      (engine_half),
    .engine_lower     (engine_lower),
    .engine_odd       (engine_odd),
    .engine_unload    (engine_unload),
    .result_start     (result_start),
    .result_set       (result_set),
    .result_field     (result_field),
    .result_polarity  (result_polarity),
    .result_dx        (result_dx),
    .result_dy        (result_dy),
    .result_first     (result_first),
    .result_last      (result_last),
    .cand_valid       (cand_valid),
    .cand_first       (cand_first),
    .cand_last        (cand_last),
    .cand_set         (cand_set),
    .cand_field       (cand_field),
    .cand_polarity    (cand_polarity),
    .cand_dx          (cand_dx),
    .cand_dy          (cand_dy),
    .cand_sad_even    (cand_sad_even),
    .cand_sad_odd     (cand_sad_odd)
  );

  // ---------------------------------------------------------------------------
  // Cost, compare, prediction and decision
  // ---------------------------------------------------------------------------

  logic signed [9:0] pred0_x;
  logic signed [9:0] pred0_y;
  logic signed [9:0] pred1_x;
  logic signed [9:0] pred1_y;
  logic signed [9:0] pred2_x;
  logic signed [9:0] pred2_y;
  logic              pred_opposite_dominant;
  logic [2:0]        pred_latency;

  logic              term_valid;
  logic              term_first;
  logic              term_last;
  logic              term_field;
  logic              term_polarity;
  logic [6:0]        term_dx;
  logic [5:0]        term_dy;
  logic [15:0]       term_sad_sum;
  logic [15:0]       term_sad_even;
  logic [15:0]       term_sad_odd;
  logic [15:0]       term_frame;
  logic [15:0]       term_top;
  logic [15:0]       term_bottom;

  logic              final_valid;
  logic [15:0]       best_frame_cost;
  logic [6:0]        best_frame_dx;
  logic [5:0]        best_frame_dy;
  logic              best_frame_polarity;
  logic [15:0]       best_top_cost;
  logic [6:0]        best_top_dx;
  logic [5:0]        best_top_dy;
  logic [15:0]       best_bottom_cost;
  logic [6:0]        best_bottom_dx;
  logic [5:0]        best_bottom_dy;

  mdu_mv_cost u_mv_cost (
    .clk                    (core_clk),
    .rst_n                  (core_reset_n),
    .test_enable            (test_enable),
    .cand_valid             (cand_valid),
    .cand_first             (cand_first),
    .cand_last              (cand_last),
    .cand_set               (cand_set),
    .cand_field             (cand_field),
    .cand_polarity          (cand_polarity),
    .cand_dx                (cand_dx),
    .cand_dy                (cand_dy),
    .cand_sad_even          (cand_sad_even),
    .cand_sad_odd           (cand_sad_odd),
    .pred0_x                (pred0_x),
    .pred0_y                (pred0_y),
    .pred1_x                (pred1_x),
    .pred1_y                (pred1_y),
    .pred2_x                (pred2_x),
    .pred2_y                (pred2_y),
    .pred_opposite_dominant (pred_opposite_dominant),
    .cfg_lambda0            (cfg_lambda0),
    .cfg_type0              (cfg_type0),
    .cfg_lambda1            (cfg_lambda1),
    .cfg_type1              (cfg_type1),
    .term_valid             (term_valid),
    .term_first             (term_first),
    .term_last              (term_last),
    .term_field             (term_field),
    .term_polarity          (term_polarity),
    .term_dx                (term_dx),
    .term_dy                (term_dy),
    .term_sad_sum           (term_sad_sum),
    .term_sad_even          (term_sad_even),
    .term_sad_odd           (term_sad_odd),
    .term_frame             (term_frame),
    .term_top               (term_top),
    .term_bottom            (term_bottom)
  );

  mdu_cost_select u_cost_select (
    .clk                 (core_clk),
    .rst_n               (core_reset_n),
    .test_enable         (test_enable),
    .term_valid          (term_valid),
    .term_first          (term_first),
    .term_last           (term_last),
    .term_field          (term_field),
    .term_polarity       (term_polarity),
    .term_dx             (term_dx),
    .term_dy             (term_dy),
    .term_sad_sum        (term_sad_sum),
    .term_sad_even       (term_sad_even),
    .term_sad_odd        (term_sad_odd),
    .term_frame          (term_frame),
    .term_top            (term_top),
    .term_bottom         (term_bottom),
    .final_valid         (final_valid),
    .best_frame_cost     (best_frame_cost),
    .best_frame_dx       (best_frame_dx),
    .best_frame_dy       (best_frame_dy),
    .best_frame_polarity (best_frame_polarity),
    .best_top_cost       (best_top_cost),
    .best_top_dx         (best_top_dx),
    .best_top_dy         (best_top_dy),
    .best_bottom_cost    (best_bottom_cost),
    .best_bottom_dx      (best_bottom_dx),
    .best_bottom_dy      (best_bottom_dy)
  );

  mdu_predictor u_predictor (
    .clk                    (core_clk),
    .rst_n                  (core_reset_n),
    .test_enable            (test_enable),
    .mb_start               (mb_start),
    .mb_x                   (mb_x),
    .mb_y                   (mb_y),
    .mb_set                 (mb_set),
    .cfg_type0              (cfg_type0),
    .cfg_refdist0           (cfg_refdist0),
    .cfg_width0             (cfg_width0),
    .cfg_height0            (cfg_height0),
    .cfg_type1              (cfg_type1),
    .cfg_refdist1           (cfg_refdist1),
    .cfg_width1             (cfg_width1),
    .cfg_height1            (cfg_height1),
    .final_valid            (final_valid),
    .best_frame_cost        (best_frame_cost),
    .best_frame_dx          (best_frame_dx),
    .best_frame_dy          (best_frame_dy),
    .best_frame_polarity    (best_frame_polarity),
    .best_top_cost          (best_top_cost),
    .best_top_dx            (best_top_dx),
    .best_top_dy            (best_top_dy),
    .best_bottom_cost       (best_bottom_cost),
    .best_bottom_dx         (best_bottom_dx),
    .best_bottom_dy         (best_bottom_dy),
    .cand_valid             (cand_valid),
    .cand_first             (cand_first),
    .pred0_x                (pred0_x),
    .pred0_y                (pred0_y),
    .pred1_x                (pred1_x),
    .pred1_y                (pred1_y),
    .pred2_x                (pred2_x),
    .pred2_y                (pred2_y),
    .pred_opposite_dominant (pred_opposite_dominant),
    .pred_latency           (pred_latency),
    .test_mode              (test_mode),
    .scan_en                (scan_en),
    .mbist_on               (mbist_on),
    .mbist_access           (mbist_access[5]),
    .mbist_write            (mbist_write),
    .mbist_value            (mbist_value),
    .mbist_checker          (mbist_checker),
    .mbist_address          (mbist_address[5:0]),
    .mbist_inject           (mbist_inject[5]),
    .mbist_inject_bit       (mbist_inject_bit_broadcast),
    .mbist_fail             (mbist_fail[5])
  );

  mdu_decision u_decision (
    .clk                 (core_clk),
    .rst_n               (core_reset_n),
    .test_enable         (test_enable),
    .mb_start            (mb_start),
    .mb_x                (mb_x),
    .mb_y                (mb_y),
    .mb_first            (mb_first),
    .mb_set              (mb_set),
    .cfg_type0           (cfg_type0),
    .cfg_type1           (cfg_type1),
    .final_valid         (final_valid),
    .best_frame_cost     (best_frame_cost),
    .best_frame_dx       (best_frame_dx),
    .best_frame_dy       (best_frame_dy),
    .best_frame_polarity (best_frame_polarity),
    .best_top_cost       (best_top_cost),
    .best_top_dx         (best_top_dx),
    .best_top_dy         (best_top_dy),
    .best_bottom_cost    (best_bottom_cost),
    .best_bottom_dx      (best_bottom_dx),
    .best_bottom_dy      (best_bottom_dy),
    .pred_latency        (pred_latency),
    .desc_valid          (desc_valid),
    .desc_ready          (desc_ready),
    .desc_data           (desc_data),
    .desc_done           (desc_done),
    .empty               (decision_empty)
  );

endmodule
