// greenstone-pf top level
module greenstone_pf #(
  parameter int WALKERS = 6
) (
  input  logic        clk_l2,
  input  logic        rst_l2_n,
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        trn_valid,
  output logic        trn_ready,
  input  logic [45:0] trn_line_addr,
  input  logic [15:0] trn_pc_sig,
  output logic        pf_valid,
  input  logic        pf_ready,
  output logic [45:0] pf_line_addr,
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  // Bursts are taken as single transfers and protection and lock are
  // ignored, so these three inputs are unread.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]  hburst,
  input  logic [3:0]  hprot,
  input  logic        hmastlock,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        hready,
  input  logic [31:0] hwdata,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,
  input  logic        scan_en,
  // The chains are stitched after placement, so scan_in is unread and
  // scan_out tied low in the RTL.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0] scan_out
);

  logic rst_l2;
  logic rst_ahb;

  logic register_train_en;
  logic register_walk_en;
  logic register_issue_en;
  logic [4:0] register_depth_limit;
  logic [2:0] register_degree_limit;

  logic [WALKERS-1:0] walk_done;
  logic [WALKERS-1:0] walk_matching;
  logic [WALKERS-1:0][45:0] walk_trigger;
  logic [WALKERS-1:0][3:0][15:0] walk_delta;
  logic [WALKERS-1:0][2:0] walk_count;
  logic [WALKERS-1:0][2:0] walk_degree;
  logic [WALKERS-1:0] walk_take;
  logic sweep_busy;
  logic walker_busy;

  logic count_event;
  logic count_walk;
  logic [3:0] count_link;
  logic [3:0] count_stale;
  logic [3:0] count_match;
  logic [3:0] count_conflict;
  logic count_prefetch;
  logic count_filter_hit;
  logic count_queue_drop;

  logic candidate_valid;
  logic [45:0] candidate_address;
  logic push_valid;
  logic [45:0] push_address;
  logic queue_full;
  logic queue_empty;

  logic request;
  logic [9:0] request_word;
  logic request_write;
  logic [31:0] request_wdata;
  logic ahb_running;
  logic acknowledge;
  logic [31:0] acknowledge_rdata;
  logic l2_running;

  logic access_valid;
  logic access_write;
  logic [9:0] access_word;
  logic [31:0] access_wdata;
  logic [31:0] access_rdata;

  // resets
  // rst_l2 masks trn_ready and pf_valid directly and reaches every other
  // clk_l2 unit through one register of that unit, placed with it.
  pf_reset_sync u_l2_reset (
    .clk        (clk_l2),
    .reset_in_n (rst_l2_n),
    .reset_out  (rst_l2)
  );

  // hresetn is released on an hclk edge, so it resets the hclk side directly.
  assign rst_ahb = ~hresetn;

  // training and walks
  pf_train #(
    .WALKERS (WALKERS)
  ) u_train (
    .clk                   (clk_l2),
    .rst                   (rst_l2),
    .scan_en               (scan_en),
    .trn_valid             (trn_valid),
    .trn_line_addr         (trn_line_addr),
    .trn_pc_sig            (trn_pc_sig),
    .trn_ready             (trn_ready),
    .register_train_en     (register_train_en),
    .register_walk_en      (register_walk_en),
    .register_depth_limit  (register_depth_limit),
    .register_degree_limit (register_degree_limit),
    .walk_done             (walk_done),
    .walk_matching         (walk_matching),
    .walk_trigger          (walk_trigger),
    .walk_delta            (walk_delta),
    .walk_count            (walk_count),
    .walk_degree           (walk_degree),
    .walk_take             (walk_take),
    .sweep_busy            (sweep_busy),
    .walker_busy           (walker_busy),
    .count_event           (count_event),
    .count_walk            (count_walk),
    .count_link            (count_link),
    .count_stale           (count_stale),
    .count_match           (count_match),
    .count_conflict        (count_conflict)
  );

  // prefetch output
  pf_replay #(
    .WALKERS (WALKERS)
  ) u_replay (
    .clk               (clk_l2),
    .rst               (rst_l2),
    .scan_en           (scan_en),
    .issue_en          (register_issue_en),
    .walk_done         (walk_done),
    .walk_matching     (walk_matching),
    .walk_trigger      (walk_trigger),
    .walk_delta        (walk_delta),
    .walk_count        (walk_count),
    .walk_degree       (walk_degree),
    .walk_take         (walk_take),
    .candidate_valid   (candidate_valid),
    .candidate_address (candidate_address)
  );

  pf_filter u_filter (
    .clk               (clk_l2),
    .rst               (rst_l2),
    .scan_en           (scan_en),
    .candidate_valid   (candidate_valid),
    .candidate_address (candidate_address),
    .queue_full        (queue_full),
    .push_valid        (push_valid),
    .push_address      (push_address),
    .filter_hit        (count_filter_hit),
    .queue_drop        (count_queue_drop)
  );

  pf_issue_queue u_issue_queue (
    .clk          (clk_l2),
    .rst          (rst_l2),
    .scan_en      (scan_en),
    .push_valid   (push_valid),
    .push_address (push_address),
    .full         (queue_full),
    .empty        (queue_empty),
    .pf_ready     (pf_ready),
    .pf_valid     (pf_valid),
    .pf_line_addr (pf_line_addr)
  );

  assign count_prefetch = pf_valid & pf_ready;

  // register bridge
  pf_ahb_slave u_ahb_slave (
    .clk               (hclk),
    .rst               (rst_ahb),
    .scan_en           (scan_en),
    .hsel              (hsel),
    .haddr             (haddr),
    .htrans            (htrans),
    .hwrite            (hwrite),
    .hsize             (hsize),
    .hready            (hready),
    .hwdata            (hwdata),
    .hrdata            (hrdata),
    .hreadyout         (hreadyout),
    .hresp             (hresp),
    .request           (request),
    .request_word      (request_word),
    .request_write     (request_write),
    .request_wdata     (request_wdata),
    .running           (ahb_running),
    .acknowledge       (acknowledge),
    .acknowledge_rdata (acknowledge_rdata),
    .l2_running        (l2_running)
  );

  pf_ahb_target u_ahb_target (
    .clk               (clk_l2),
    .rst               (rst_l2),
    .scan_en           (scan_en),
    .request           (request),
    .request_word      (request_word),
    .request_write     (request_write),
    .request_wdata     (request_wdata),
    .ahb_running       (ahb_running),
    .acknowledge       (acknowledge),
    .acknowledge_rdata (acknowledge_rdata),
    .running           (l2_running),
    .access_valid      (access_valid),
    .access_write      (access_write),
    .access_word       (access_word),
    .access_wdata      (access_wdata),
    .access_rdata      (access_rdata)
  );

  pf_registers #(
    .WALKERS (WALKERS)
  ) u_registers (
    .clk              (clk_l2),
    .rst              (rst_l2),
    .scan_en          (scan_en),
    .access_valid     (access_valid),
    .access_write     (access_write),
    .access_word      (access_word),
    .access_wdata     (access_wdata),
    .access_rdata     (access_rdata),
    .train_en         (register_train_en),
    .walk_en          (register_walk_en),
    .issue_en         (register_issue_en),
    .depth_limit      (register_depth_limit),
    .degree_limit     (register_degree_limit),
    .sweep_busy       (sweep_busy),
    .queue_empty      (queue_empty),
    .walker_busy      (walker_busy),
    .count_event      (count_event),
    .count_walk       (count_walk),
    .count_link       (count_link),
    .count_stale      (count_stale),
    .count_match      (count_match),
    .count_prefetch   (count_prefetch),
    .count_filter_hit (count_filter_hit),
    .count_queue_drop (count_queue_drop),
    .count_conflict   (count_conflict)
  );

  assign scan_out = '0;

endmodule
