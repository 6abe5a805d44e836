// Core-clock half of the csr with the applied configuration, the error counters and the core ends of both handshakes.
module csr_core (
  input  logic              core_clk,
  input  logic              core_rst_n,
  input  logic              test_mode,
  input  logic              ahb_hresetn,
  input  logic              config_request,      // fabric toggle
  input  logic [3:0]        held_link_enable,
  input  logic [3:0]        held_lsle_enable,
  input  logic [31:0]       held_vc_map,
  input  logic [11:0]       held_raw_depth,
  input  logic [7:0]        held_yuv_depth,
  input  logic [1:0]        held_port_enable,
  input  logic [1:0]        held_bonded,
  input  logic [1:0]        held_chained,
  input  logic              held_clear,
  output logic              config_acknowledge,
  output logic              count_request,
  output logic [25:0][15:0] count_snapshot,
  output logic [25:0]       increased_snapshot,
  output logic [1:0]        bonded_snapshot,
  input  logic              count_acknowledge,   // fabric toggle
  output logic [3:0]        link_enable,
  output logic [3:0]        lsle_enable,
  output logic [31:0]       vc_map,
  output logic [11:0]       raw_depth,
  output logic [7:0]        yuv_depth,
  output logic [1:0]        port_enable,
  output logic [1:0]        bonded,
  output logic [1:0]        chained,
  input  logic [23:0]       link_error,
  input  logic [1:0]        misaligned,
  input  logic [1:0]        pool_empty
);

  // SYNCHRONIZERS
  logic fabric_active;
  logic config_request_synced;
  logic count_acknowledge_synced;

  sync_cell u_fabric_reset_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (ahb_hresetn),
    .q     (fabric_active)
  );

  sync_cell u_config_request_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (config_request),
    .q     (config_request_synced)
  );

  sync_cell u_count_acknowledge_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (count_acknowledge),
    .q     (count_acknowledge_synced)
  );

  // CONFIGURATION HANDSHAKE
  // The request passes one stage more than the fabric reset, so a request
  // edge made by a fabric reset is always met by the clear and never taken.
  logic config_request_delayed;
  logic config_capture;
  logic config_clk;
  logic [1:0] bonded_request;
  logic count_clear;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      config_request_delayed <= 1'b0;
      config_acknowledge <= 1'b0;
    end else if (!fabric_active) begin
      config_request_delayed <= 1'b0;
      config_acknowledge <= 1'b0;
    end else begin
      config_request_delayed <= config_request_synced;
      config_acknowledge <= config_request_delayed;
    end
  end

  assign config_capture = fabric_active & (config_request_delayed != config_acknowledge);

  clock_gate u_config_gate (
    .clk       (core_clk),
    .enable    (config_capture),
    .test_mode (test_mode),
    .gated_clk (config_clk)
  );

  // Reset values keep every link and port off until the first transfer arrives.
  always_ff @(posedge config_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      link_enable <= '0;
      lsle_enable <= '0;
      vc_map <= '0;
      raw_depth <= '0;
      yuv_depth <= '0;
      port_enable <= '0;
      bonded_request <= '0;
      chained <= '0;
    end else begin
      link_enable <= held_link_enable;
      lsle_enable <= held_lsle_enable;
      vc_map <= held_vc_map;
      raw_depth <= held_raw_depth;
      yuv_depth <= held_yuv_depth;
      port_enable <= held_port_enable;
      bonded_request <= held_bonded;
      chained <= held_chained;
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      count_clear <= 1'b0;
    end else begin
      count_clear <= config_capture & held_clear;
    end
  end

  // BONDING
  // A new bonding is taken from the arriving transfer when both links were
  // already off, so it can change in the same cycle as their enables rise.
  logic [1:0] bonded_next;
  logic [1:0] pair_idle;

  always_comb begin
    for (int pair = 0; pair < 2; pair++) begin
      pair_idle[pair] = ~link_enable[2 * pair] & ~link_enable[2 * pair + 1] & pool_empty[pair];
    end
  end

  assign bonded_next = config_capture ? held_bonded : bonded_request;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      bonded <= '0;
    end else begin
      for (int pair = 0; pair < 2; pair++) begin
        if (pair_idle[pair]) bonded[pair] <= bonded_next[pair];
      end
    end
  end

  // ERROR COUNTERS
  logic [25:0] error_event;
  logic [25:0] count_step;
  logic [25:0][15:0] error_count;
  logic [25:0] count_increased;
  logic snapshot_load;

  assign error_event = {misaligned, link_error};

  always_comb begin
    for (int index = 0; index < 26; index++) begin
      count_step[index] = error_event[index] & ~&error_count[index];
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      error_count <= '0;
      count_increased <= '0;
    end else if (count_clear) begin
      error_count <= '0;
      count_increased <= '0;
    end else begin
      for (int index = 0; index < 26; index++) begin
        error_count[index] <= error_count[index] + 16'(count_step[index]);
      end
      count_increased <= (count_increased & ~{26{snapshot_load}}) | count_step;
    end
  end

  // COUNTER HANDSHAKE
  logic snapshot_clk;

  assign snapshot_load = fabric_active & (count_request == count_acknowledge_synced);

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      count_request <= 1'b0;
    end else if (!fabric_active) begin
      count_request <= 1'b0;
    end else if (snapshot_load) begin
      count_request <= ~count_request;
    end
  end

  clock_gate u_snapshot_gate (
    .clk       (core_clk),
    .enable    (snapshot_load),
    .test_mode (test_mode),
    .gated_clk (snapshot_clk)
  );

  // The snapshot has no reset, because a core reset must not change it
  // while the fabric side may be capturing it. It is read only after a request.
  always_ff @(posedge snapshot_clk) begin
    count_snapshot <= error_count;
    increased_snapshot <= count_increased;
    bonded_snapshot <= bonded;
  end

endmodule
