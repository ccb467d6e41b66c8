// einbeck-brs barrier reduction slice. Four lanes hash arrivals onto BANKS
// banks through the request crossbar, every bank answers each arrival with a
// status six cycles after the port register, and completions leave through
// the completion queues and four release engines. Member masks and group
// state are reached over AHB-Lite on hclk.
module einbeck_brs #(
  parameter int BANKS = 8,
  parameter int QUEUE_DEPTH = 4,
  parameter int RELEASE_CREDITS = 8,
  parameter int RESET_HOLD_CYCLES = 16
) (
  input  logic core_clk,
  input  logic core_rst_n,

  // Arrival lanes
  input  logic [3:0] arr_valid,
  output logic [3:0] arr_ready,
  input  logic [255:0] arr_flit,

  // Response lanes
  output logic [3:0] rsp_valid,
  output logic [63:0] rsp_status,

  // Release lanes
  output logic [3:0] rel_valid,
  output logic [127:0] rel_msg,
  input  logic [3:0] rel_credit,

  // AHB-Lite
  input  logic hclk,
  input  logic hresetn,
  input  logic hsel,
  input  logic [14:0] haddr,
  input  logic [1:0] htrans,
  input  logic hwrite,
  input  logic [2:0] hsize,
  input  logic [31:0] hwdata,
  input  logic hready,
  output logic hreadyout,
  output logic hresp,
  output logic [31:0] hrdata,

  // Scan, chains are stitched after placement
  input  logic scan_en,
  input  logic [8:0] scan_in,
  output logic [8:0] scan_out
);

  assign scan_out = 9'd0;

  // Resets
  wire reset_port;
  wire reset_west;
  wire reset_spine;
  wire reset_north;
  wire reset_south;
  wire reset_east;

  brs_reset_tree u_reset_tree (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .reset_port  (reset_port),
    .reset_west  (reset_west),
    .reset_spine (reset_spine),
    .reset_north (reset_north),
    .reset_south (reset_south),
    .reset_east  (reset_east)
  );

  // Clear sweep
  wire sweep_active;
  wire [7:0] sweep_index;
  wire sweep_done;

  brs_clear_sweep u_clear_sweep (
    .clk          (core_clk),
    .reset        (reset_spine),
    .sweep_active (sweep_active),
    .sweep_index  (sweep_index),
    .sweep_done   (sweep_done)
  );

  // Ingress lanes
  wire [3:0] lane_valid;
  wire [3:0][BANKS-1:0] lane_bank_select;
  wire [3:0][7:0] lane_index;
  wire [3:0][5:0] lane_port;
  wire [3:0][15:0] lane_epoch;
  wire [3:0] lane_invalid;
  wire [3:0] lane_grant;
  wire [3:0] lane_pop;
  wire [3:0][11:0] lane_tag;

  for (genvar l = 0; l < 4; l++) begin : g_lane
    brs_ingress_lane #(
      .BANKS (BANKS)
    ) u_lane (
      .clk               (core_clk),
      .reset             (reset_west),
      .reset_port        (reset_port),
      .scan_en           (scan_en),
      .lane_open         (sweep_done),
      .arr_valid         (arr_valid[l]),
      .arr_ready         (arr_ready[l]),
      .arr_flit          (arr_flit[64*l +: 64]),
      .parse_valid       (lane_valid[l]),
      .parse_bank_select (lane_bank_select[l]),
      .parse_index       (lane_index[l]),
      .parse_port        (lane_port[l]),
      .parse_epoch       (lane_epoch[l]),
      .parse_invalid     (lane_invalid[l]),
      .grant             (lane_grant[l]),
      .response_pop      (lane_pop[l]),
      .response_tag      (lane_tag[l])
    );
  end

  // Register access
  wire request;
  wire request_sync;
  wire [10:0] hold_group;
  wire [1:0] hold_register;
  wire hold_write;
  wire [31:0] hold_data;
  wire acknowledge;
  wire [31:0] read_data;

  brs_ahb_slave #(
    .BANKS             (BANKS),
    .RESET_HOLD_CYCLES (RESET_HOLD_CYCLES)
  ) u_ahb_slave (
    .hclk          (hclk),
    .hresetn       (hresetn),
    .hsel          (hsel),
    .haddr         (haddr),
    .htrans        (htrans),
    .hwrite        (hwrite),
    .hsize         (hsize),
    .hwdata        (hwdata),
    .hready        (hready),
    .hreadyout     (hreadyout),
    .hresp         (hresp),
    .hrdata        (hrdata),
    .request       (request),
    .hold_group    (hold_group),
    .hold_register (hold_register),
    .hold_write    (hold_write),
    .hold_data     (hold_data),
    .acknowledge   (acknowledge),
    .read_data     (read_data),
    .core_ready    (sweep_done)
  );

  // The request synchronizer resets high, so a request that stays up through
  // a core reset shows no rising edge.
  brs_sync #(
    .RESET_VALUE (1'b1)
  ) u_request_sync (
    .clk      (core_clk),
    .reset    (reset_west),
    .async_in (request),
    .sync_out (request_sync)
  );

  wire config_valid;
  wire [BANKS-1:0] config_bank_select;
  wire [7:0] config_index;
  wire [2:0] config_operation;
  wire config_grant;
  wire [31:0] config_write_data;
  wire [31:0] config_mask_low;
  wire [BANKS-1:0] bank_config_done;
  wire [BANKS-1:0][31:0] bank_read_data;
  wire [3:0] credit_error;
  wire [3:0] clear_error;

  brs_config_port #(
    .BANKS (BANKS)
  ) u_config_port (
    .clk                (core_clk),
    .reset              (reset_west),
    .core_ready         (sweep_done),
    .request_sync       (request_sync),
    .hold_group         (hold_group),
    .hold_register      (hold_register),
    .hold_write         (hold_write),
    .hold_data          (hold_data),
    .acknowledge        (acknowledge),
    .read_data          (read_data),
    .config_valid       (config_valid),
    .config_bank_select (config_bank_select),
    .config_index       (config_index),
    .config_operation   (config_operation),
    .config_grant       (config_grant),
    .bank_done          (bank_config_done),
    .bank_read_data     (bank_read_data),
    .config_write_data  (config_write_data),
    .config_mask_low    (config_mask_low),
    .credit_error       (credit_error),
    .clear_error        (clear_error)
  );

  // Request crossbar
  wire [BANKS-1:0] bank_reservation_return;
  wire [BANKS-1:0] queue_reservation_return;
  wire [BANKS-1:0] request_valid;
  wire [BANKS-1:0][3:0] request_lane;
  wire [BANKS-1:0] request_config;
  wire [BANKS-1:0][2:0] request_operation;
  wire [BANKS-1:0] request_invalid;
  wire [BANKS-1:0][7:0] request_index;
  wire [BANKS-1:0][5:0] request_port;
  wire [BANKS-1:0][15:0] request_epoch;

  brs_request_crossbar #(
    .BANKS       (BANKS),
    .QUEUE_DEPTH (QUEUE_DEPTH)
  ) u_crossbar (
    .clk                      (core_clk),
    .reset                    (reset_spine),
    .lane_valid               (lane_valid),
    .lane_bank_select         (lane_bank_select),
    .lane_index               (lane_index),
    .lane_port                (lane_port),
    .lane_epoch               (lane_epoch),
    .lane_invalid             (lane_invalid),
    .lane_grant               (lane_grant),
    .config_valid             (config_valid),
    .config_bank_select       (config_bank_select),
    .config_index             (config_index),
    .config_operation         (config_operation),
    .config_grant             (config_grant),
    .bank_reservation_return  (bank_reservation_return),
    .queue_reservation_return (queue_reservation_return),
    .request_valid            (request_valid),
    .request_lane             (request_lane),
    .request_config           (request_config),
    .request_operation        (request_operation),
    .request_invalid          (request_invalid),
    .request_index            (request_index),
    .request_port             (request_port),
    .request_epoch            (request_epoch)
  );

  // Banks, the first half in the north row
  wire [BANKS-1:0][3:0] status_valid;
  wire [BANKS-1:0][1:0] status_result;
  wire [BANKS-1:0] status_completed;
  wire [BANKS-1:0] status_parked;
  wire [BANKS-1:0] event_valid;
  wire [BANKS-1:0] event_double;
  wire [BANKS-1:0][7:0] event_index;
  wire [BANKS-1:0][4:0] event_epoch;
  wire [BANKS-1:0][63:0] event_mask;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    wire bank_reset;

    if (b < (BANKS + 1) / 2) begin : g_north
      assign bank_reset = reset_north;
    end else begin : g_south
      assign bank_reset = reset_south;
    end

    brs_bank u_bank (
      .clk                (core_clk),
      .reset              (bank_reset),
      .scan_en            (scan_en),
      .request_valid      (request_valid[b]),
      .request_lane       (request_lane[b]),
      .request_config     (request_config[b]),
      .request_operation  (request_operation[b]),
      .request_invalid    (request_invalid[b]),
      .request_index      (request_index[b]),
      .request_port       (request_port[b]),
      .request_epoch      (request_epoch[b]),
      .sweep_active       (sweep_active),
      .sweep_index        (sweep_index),
      .config_write_data  (config_write_data),
      .config_mask_low    (config_mask_low),
      .status_valid       (status_valid[b]),
      .status_result      (status_result[b]),
      .status_completed   (status_completed[b]),
      .status_parked      (status_parked[b]),
      .reservation_return (bank_reservation_return[b]),
      .event_valid        (event_valid[b]),
      .event_double       (event_double[b]),
      .event_index        (event_index[b]),
      .event_epoch        (event_epoch[b]),
      .event_mask         (event_mask[b]),
      .config_done        (bank_config_done[b]),
      .config_read_data   (bank_read_data[b])
    );
  end

  // Response path, closed from the port stage like arr_ready
  wire reset_response;

  assign reset_response = reset_port | reset_west;

  brs_response_path #(
    .BANKS (BANKS)
  ) u_response_path (
    .clk              (core_clk),
    .reset            (reset_response),
    .status_valid     (status_valid),
    .status_result    (status_result),
    .status_completed (status_completed),
    .status_parked    (status_parked),
    .lane_tag         (lane_tag),
    .lane_pop         (lane_pop),
    .rsp_valid        (rsp_valid),
    .rsp_status       (rsp_status)
  );

  // Completion queues
  wire [BANKS-1:0] head_valid;
  wire [BANKS-1:0][7:0] head_index;
  wire [BANKS-1:0][4:0] head_epoch;
  wire [BANKS-1:0][63:0] head_mask;
  wire [BANKS-1:0][3:0] head_done;
  wire [BANKS-1:0][3:0] head_second;
  wire [3:0][BANKS-1:0] engine_take;

  for (genvar b = 0; b < BANKS; b++) begin : g_queue
    wire [3:0] take;

    for (genvar e = 0; e < 4; e++) begin : g_take
      assign take[e] = engine_take[e][b];
    end

    brs_completion_queue #(
      .QUEUE_DEPTH (QUEUE_DEPTH)
    ) u_queue (
      .clk                (core_clk),
      .reset              (reset_east),
      .scan_en            (scan_en),
      .push_valid         (event_valid[b]),
      .push_double        (event_double[b]),
      .push_index         (event_index[b]),
      .push_epoch         (event_epoch[b]),
      .push_mask          (event_mask[b]),
      .head_valid         (head_valid[b]),
      .head_index         (head_index[b]),
      .head_epoch         (head_epoch[b]),
      .head_mask          (head_mask[b]),
      .head_done          (head_done[b]),
      .head_second        (head_second[b]),
      .engine_take        (take),
      .reservation_return (queue_reservation_return[b])
    );
  end

  // Release engines
  for (genvar e = 0; e < 4; e++) begin : g_engine
    wire [BANKS-1:0] done;
    wire [BANKS-1:0] second;

    for (genvar b = 0; b < BANKS; b++) begin : g_head
      assign done[b] = head_done[b][e];
      assign second[b] = head_second[b][e];
    end

    brs_release_engine #(
      .BANKS           (BANKS),
      .ENGINE          (e),
      .RELEASE_CREDITS (RELEASE_CREDITS)
    ) u_engine (
      .clk          (core_clk),
      .reset        (reset_east),
      .reset_port   (reset_port),
      .head_valid   (head_valid),
      .head_done    (done),
      .head_second  (second),
      .head_index   (head_index),
      .head_epoch   (head_epoch),
      .head_mask    (head_mask),
      .take         (engine_take[e]),
      .rel_valid    (rel_valid[e]),
      .rel_msg      (rel_msg[32*e +: 32]),
      .rel_credit   (rel_credit[e]),
      .credit_error (credit_error[e]),
      .clear_error  (clear_error[e])
    );
  end

endmodule
