module ffbp_engine #(
  parameter int LANES = 3
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         fab_clk,
  input  logic         fab_rst_n,

  input  logic         par_valid,
  input  logic [255:0] par_data,
  output logic         par_ready,

  output logic         chd_valid,
  output logic [127:0] chd_data,
  output logic [15:0]  chd_beam,
  output logic         chd_last,
  input  logic         chd_ready,

  input  logic         dsc_valid,
  input  logic [63:0]  dsc_data,
  output logic         dsc_ready,

  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [2:0]   ahb_hburst,
  input  logic [3:0]   ahb_hprot,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic [31:0]  ahb_hrdata,

  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]   scan_out
);

  // the chains are stitched after placement
  assign scan_out = '0;

  // core reset tree, one leaf a unit
  localparam int LEAF_SEQUENCER = 0;
  localparam int LEAF_LOADER = 1;
  localparam int LEAF_PACKER = 2;
  localparam int LEAF_LANE = 3;

  logic [LANES+2:0] core_rst;
  logic             port_open;

  core_reset #(
    .LEAVES(LANES + 3)
  ) u_reset (
    .clk      (core_clk),
    .rst_n_pin(core_rst_n),
    .rst      (core_rst),
    .port_open(port_open)
  );

  // register slave
  logic        stage_enable;
  logic        stage_flush;
  logic [21:0] stage_r0;
  logic [13:0] stage_n;
  logic [13:0] stage_p;
  logic [22:0] stage_d_a;
  logic [22:0] stage_d_b;
  logic [23:0] stage_scale;
  logic [6:0]  core_status;
  logic [15:0] beams_done_gray;

  ahb_regs #(
    .LANES(LANES)
  ) u_regs (
    .fab_clk             (fab_clk),
    .fab_rst_n           (fab_rst_n),
    .ahb_hsel            (ahb_hsel),
    .ahb_haddr           (ahb_haddr),
    .ahb_htrans          (ahb_htrans),
    .ahb_hwrite          (ahb_hwrite),
    .ahb_hsize           (ahb_hsize),
    .ahb_hburst          (ahb_hburst),
    .ahb_hprot           (ahb_hprot),
    .ahb_hwdata          (ahb_hwdata),
    .ahb_hready          (ahb_hready),
    .ahb_hreadyout       (ahb_hreadyout),
    .ahb_hresp           (ahb_hresp),
    .ahb_hrdata          (ahb_hrdata),
    .enable              (stage_enable),
    .flush_request       (stage_flush),
    .r0                  (stage_r0),
    .n                   (stage_n),
    .p                   (stage_p),
    .d_a                 (stage_d_a),
    .d_b                 (stage_d_b),
    .scale               (stage_scale),
    .core_status         (core_status),
    .core_beams_done_gray(beams_done_gray)
  );

  // descriptor sequencer
  logic [21:0]      r0;
  logic [13:0]      sample_last;
  logic [13:0]      window_samples;
  logic [13:0]      window_read_last;
  logic [10:0]      beat_last;
  logic [23:0]      scale;
  logic [43:0]      square_a;
  logic [43:0]      square_b;
  logic [LANES-1:0] beam_load;
  logic [22:0]      beam_product_a;
  logic [22:0]      beam_product_b;
  logic [13:0]      beam_start_a;
  logic [13:0]      beam_start_b;
  logic [15:0]      beam_number;
  logic [LANES-1:0] lane_next_full;
  logic             group_push;
  logic [2:0]       group_lanes;
  logic             group_final;
  logic             group_full;
  logic [LANES-1:0] lane_window_error;
  logic [LANES-1:0] lane_negative;
  logic [LANES-1:0] lane_starving;
  logic             stream_done;
  logic [LANES-1:0] lane_busy;
  logic             stall;
  logic             beam_sent;
  logic             running;
  logic             clear;
  logic             draining;

  descriptor_sequencer #(
    .LANES(LANES)
  ) u_sequencer (
    .clk             (core_clk),
    .rst             (core_rst[LEAF_SEQUENCER]),
    .port_open       (port_open),
    .enable_async    (stage_enable),
    .flush_async     (stage_flush),
    .stage_r0        (stage_r0),
    .stage_n         (stage_n),
    .stage_p         (stage_p),
    .stage_d_a       (stage_d_a),
    .stage_d_b       (stage_d_b),
    .stage_scale     (stage_scale),
    .dsc_valid       (dsc_valid),
    .dsc_data        (dsc_data),
    .dsc_ready       (dsc_ready),
    .r0              (r0),
    .sample_last     (sample_last),
    .window_samples  (window_samples),
    .window_read_last(window_read_last),
    .beat_last       (beat_last),
    .scale           (scale),
    .square_a        (square_a),
    .square_b        (square_b),
    .beam_load       (beam_load),
    .beam_product_a  (beam_product_a),
    .beam_product_b  (beam_product_b),
    .beam_start_a    (beam_start_a),
    .beam_start_b    (beam_start_b),
    .beam_number     (beam_number),
    .lane_next_full  (lane_next_full),
    .group_push      (group_push),
    .group_lanes     (group_lanes),
    .group_final     (group_final),
    .group_full      (group_full),
    .window_error    (lane_window_error),
    .negative        (lane_negative),
    .stall           (stall),
    .stream_done     (stream_done),
    .beam_sent       (beam_sent),
    .running         (running),
    .clear           (clear),
    .draining        (draining),
    .status          (core_status),
    .beams_done_gray (beams_done_gray)
  );

  // window loader
  logic [LANES-1:0][15:0] limit_a;
  logic [LANES-1:0][15:0] limit_b;
  logic [LANES-1:0][15:0] written_a;
  logic [LANES-1:0][15:0] written_b;
  logic [LANES-1:0]       write_enable;
  logic [LANES-1:0][6:0]  write_address;
  logic [LANES-1:0][63:0] write_data_even;
  logic [LANES-1:0][63:0] write_data_odd;

  window_loader #(
    .LANES(LANES)
  ) u_loader (
    .clk            (core_clk),
    .rst            (core_rst[LEAF_LOADER]),
    .clear          (clear),
    .port_open      (port_open),
    .running        (running),
    .draining       (draining),
    .par_valid      (par_valid),
    .par_data       (par_data),
    .par_ready      (par_ready),
    .group_push     (group_push),
    .group_lanes    (group_lanes),
    .group_final    (group_final),
    .group_full     (group_full),
    .beat_last      (beat_last),
    .limit_a        (limit_a),
    .limit_b        (limit_b),
    .written_a      (written_a),
    .written_b      (written_b),
    .write_enable   (write_enable),
    .write_address  (write_address),
    .write_data_even(write_data_even),
    .write_data_odd (write_data_odd),
    .lane_starving  (lane_starving),
    .lane_busy      (lane_busy),
    .stall          (stall),
    .stream_done    (stream_done)
  );

  // lanes
  logic [LANES-1:0]       child_valid;
  logic [LANES-1:0][31:0] child_data;
  logic [LANES-1:0]       child_last;
  logic [LANES-1:0][15:0] child_beam;
  logic [LANES-1:0]       room;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    lane u_lane (
      .clk             (core_clk),
      .rst             (core_rst[LEAF_LANE + l]),
      .clear           (clear),
      .scan_en         (scan_en),
      .r0              (r0),
      .sample_last     (sample_last),
      .window_samples  (window_samples),
      .window_read_last(window_read_last),
      .scale           (scale),
      .square_a        (square_a),
      .square_b        (square_b),
      .beam_load       (beam_load[l]),
      .beam_product_a  (beam_product_a),
      .beam_product_b  (beam_product_b),
      .beam_start_a    (beam_start_a),
      .beam_start_b    (beam_start_b),
      .beam_number     (beam_number),
      .next_full       (lane_next_full[l]),
      .write_enable    (write_enable[l]),
      .write_address   (write_address[l]),
      .write_data_even (write_data_even[l]),
      .write_data_odd  (write_data_odd[l]),
      .written_a       (written_a[l]),
      .written_b       (written_b[l]),
      .limit_a         (limit_a[l]),
      .limit_b         (limit_b[l]),
      .child_valid     (child_valid[l]),
      .child_data      (child_data[l]),
      .child_last      (child_last[l]),
      .child_beam      (child_beam[l]),
      .room            (room[l]),
      .window_error    (lane_window_error[l]),
      .negative        (lane_negative[l]),
      .starving        (lane_starving[l]),
      .busy            (lane_busy[l])
    );
  end

  // output packer
  output_packer #(
    .LANES(LANES)
  ) u_packer (
    .clk        (core_clk),
    .rst        (core_rst[LEAF_PACKER]),
    .clear      (clear),
    .port_open  (port_open),
    .running    (running),
    .child_valid(child_valid),
    .child_data (child_data),
    .child_last (child_last),
    .child_beam (child_beam),
    .room       (room),
    .chd_valid  (chd_valid),
    .chd_data   (chd_data),
    .chd_beam   (chd_beam),
    .chd_last   (chd_last),
    .chd_ready  (chd_ready),
    .beam_sent  (beam_sent)
  );

endmodule
