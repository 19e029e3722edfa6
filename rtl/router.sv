// Top of the hop-class hypercube router: eight link ports, the local port and the AXI4-Lite registers.
module router
  import router_pkg::*;
(
  // CLOCK, RESET AND TEST
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out,

  // LINK 0
  input  logic                   link0_rx_valid,
  input  logic [3:0]             link0_rx_vc,
  input  logic [31:0]            link0_rx_flit,
  output logic [15:0]            link0_rx_credit,
  output logic                   link0_tx_valid,
  output logic [3:0]             link0_tx_vc,
  output logic [31:0]            link0_tx_flit,
  input  logic [15:0]            link0_tx_credit,

  // LINK 1
  input  logic                   link1_rx_valid,
  input  logic [3:0]             link1_rx_vc,
  input  logic [31:0]            link1_rx_flit,
  output logic [15:0]            link1_rx_credit,
  output logic                   link1_tx_valid,
  output logic [3:0]             link1_tx_vc,
  output logic [31:0]            link1_tx_flit,
  input  logic [15:0]            link1_tx_credit,

  // LINK 2
  input  logic                   link2_rx_valid,
  input  logic [3:0]             link2_rx_vc,
  input  logic [31:0]            link2_rx_flit,
  output logic [15:0]            link2_rx_credit,
  output logic                   link2_tx_valid,
  output logic [3:0]             link2_tx_vc,
  output logic [31:0]            link2_tx_flit,
  input  logic [15:0]            link2_tx_credit,

  // LINK 3
  input  logic                   link3_rx_valid,
  input  logic [3:0]             link3_rx_vc,
  input  logic [31:0]            link3_rx_flit,
  output logic [15:0]            link3_rx_credit,
  output logic                   link3_tx_valid,
  output logic [3:0]             link3_tx_vc,
  output logic [31:0]            link3_tx_flit,
  input  logic [15:0]            link3_tx_credit,

  // LINK 4
  input  logic                   link4_rx_valid,
  input  logic [3:0]             link4_rx_vc,
  input  logic [31:0]            link4_rx_flit,
  output logic [15:0]            link4_rx_credit,
  output logic                   link4_tx_valid,
  output logic [3:0]             link4_tx_vc,
  output logic [31:0]            link4_tx_flit,
  input  logic [15:0]            link4_tx_credit,

  // LINK 5
  input  logic                   link5_rx_valid,
  input  logic [3:0]             link5_rx_vc,
  input  logic [31:0]            link5_rx_flit,
  output logic [15:0]            link5_rx_credit,
  output logic                   link5_tx_valid,
  output logic [3:0]             link5_tx_vc,
  output logic [31:0]            link5_tx_flit,
  input  logic [15:0]            link5_tx_credit,

  // LINK 6
  input  logic                   link6_rx_valid,
  input  logic [3:0]             link6_rx_vc,
  input  logic [31:0]            link6_rx_flit,
  output logic [15:0]            link6_rx_credit,
  output logic                   link6_tx_valid,
  output logic [3:0]             link6_tx_vc,
  output logic [31:0]            link6_tx_flit,
  input  logic [15:0]            link6_tx_credit,

  // LINK 7
  input  logic                   link7_rx_valid,
  input  logic [3:0]             link7_rx_vc,
  input  logic [31:0]            link7_rx_flit,
  output logic [15:0]            link7_rx_credit,
  output logic                   link7_tx_valid,
  output logic [3:0]             link7_tx_vc,
  output logic [31:0]            link7_tx_flit,
  input  logic [15:0]            link7_tx_credit,

  // LOCAL PORT
  input  logic                   local_rx_valid,
  input  logic [3:0]             local_rx_vc,
  input  logic [31:0]            local_rx_flit,
  output logic [15:0]            local_rx_credit,
  output logic                   local_tx_valid,
  output logic [3:0]             local_tx_vc,
  output logic [31:0]            local_tx_flit,
  input  logic [15:0]            local_tx_credit,

  // AXI4-LITE SLAVE
  input  logic                   s_axi_aclk,
  input  logic                   s_axi_aresetn,
  input  logic [11:0]            s_axi_awaddr,
  input  logic                   s_axi_awvalid,
  output logic                   s_axi_awready,
  input  logic [31:0]            s_axi_wdata,
  input  logic [3:0]             s_axi_wstrb,
  input  logic                   s_axi_wvalid,
  output logic                   s_axi_wready,
  output logic [1:0]             s_axi_bresp,
  output logic                   s_axi_bvalid,
  input  logic                   s_axi_bready,
  input  logic [11:0]            s_axi_araddr,
  input  logic                   s_axi_arvalid,
  output logic                   s_axi_arready,
  output logic [31:0]            s_axi_rdata,
  output logic [1:0]             s_axi_rresp,
  output logic                   s_axi_rvalid,
  input  logic                   s_axi_rready
);

  // RESET AND CONFIGURATION
  logic                   core_rst_n;
  logic [NODE_BITS-1:0]   node_id;
  logic [NUM_LINKS-1:0]   dim_enable;
  logic                   route_enable;
  logic                   wr_request;
  logic [11:2]            wr_addr;
  logic [31:0]            wr_data;
  logic [3:0]             wr_strb;
  logic                   wr_done;
  logic                   wr_error;
  logic                   rd_request;
  logic [11:2]            rd_addr;
  logic                   rd_done;
  logic [31:0]            rd_data;
  logic                   rd_error;
  logic [NUM_PORTS-1:0]   rx_event;
  logic [NUM_PORTS-1:0]   tx_event;
  logic [NUM_PORTS-1:0]   drop_event;
  logic [NUM_PORTS-1:0]   error_event;

  // PINS AS ARRAYS
  logic [NUM_PORTS-1:0]                  pin_rx_valid;
  logic [NUM_PORTS-1:0][TAG_BITS-1:0]    pin_rx_vc;
  logic [NUM_PORTS-1:0][FLIT_BITS-1:0]   pin_rx_flit;
  logic [NUM_PORTS-1:0][NUM_TAGS-1:0]    pin_rx_credit;
  logic [NUM_PORTS-1:0]                  pin_tx_valid;
  logic [NUM_PORTS-1:0][TAG_BITS-1:0]    pin_tx_vc;
  logic [NUM_PORTS-1:0][FLIT_BITS-1:0]   pin_tx_flit;
  logic [NUM_PORTS-1:0][NUM_TAGS-1:0]    pin_tx_credit;

  // INPUT UNITS TO QUEUE CONTROL
  logic [NUM_PORTS-1:0]                  write_valid;
  logic [NUM_PORTS-1:0][QUEUE_BITS-1:0]  write_queue;
  logic [NUM_PORTS-1:0]                  head_waiting;
  logic [NUM_PORTS-1:0][NUM_QUEUES-1:0]  has_space;
  logic [NUM_PORTS-1:0][NUM_QUEUES-1:0]  can_capture;
  logic [NUM_PORTS-1:0][NUM_QUEUES-1:0]  capture_slot;
  logic [NUM_PORTS-1:0]                  capture_valid;
  logic [NUM_PORTS-1:0][NUM_LINKS-1:0]   capture_mask;
  logic [NUM_PORTS-1:0]                  capture_eject;
  logic [NUM_PORTS-1:0][BODY_BITS-1:0]   capture_body;
  logic [NUM_PORTS-1:0]                  refill_valid;
  logic [NUM_PORTS-1:0][QUEUE_BITS-1:0]  refill_queue;
  logic [NUM_PORTS-1:0][NUM_LINKS-1:0]   refill_mask;
  logic [NUM_PORTS-1:0]                  refill_eject;
  logic [NUM_PORTS-1:0][BODY_BITS-1:0]   refill_body;
  logic [NUM_PORTS-1:0]                  read_enable;
  logic [NUM_PORTS-1:0][ADDRESS_BITS-1:0] read_address;
  logic [NUM_PORTS-1:0]                  send_valid;
  logic [NUM_PORTS-1:0]                  send_head;
  logic [NUM_PORTS-1:0][QUEUE_BITS-1:0]  send_queue;
  logic [NUM_PORTS-1:0]                  send_slot;
  logic [NUM_PORTS-1:0]                  send_drop;
  logic [NUM_PORTS-1:0][NUM_PORTS-1:0]   send_port;
  logic [NUM_PORTS-1:0][TAG_BITS-1:0]    send_tag;
  logic [NUM_PORTS-1:0]                  refill_land;
  logic [NUM_PORTS-1:0][QUEUE_BITS-1:0]  refill_land_queue;

  // DATA PATH
  logic [NUM_PORTS-1:0]                  flit_valid;
  logic [NUM_PORTS-1:0][NUM_PORTS-1:0]   flit_port;
  logic [NUM_PORTS-1:0][TAG_BITS-1:0]    flit_tag;
  logic [NUM_PORTS-1:0][FLIT_BITS-1:0]   flit_data;
  logic [NUM_PORTS-1:0]                  out_valid;
  logic [NUM_PORTS-1:0][TAG_BITS-1:0]    out_tag;
  logic [NUM_PORTS-1:0][FLIT_BITS-1:0]   out_flit;
  logic [NUM_PORTS-1:0][NUM_TAGS-1:0]    credit_return;

  // ALLOCATION
  logic [NUM_PORTS-1:0][NUM_QUEUES-1:0]                  eligible;
  logic [NUM_PORTS-1:0][NUM_QUEUES-1:0][NUM_PORTS-1:0]   queue_port;
  logic [NUM_PORTS-1:0][NUM_QUEUES-1:0]                  queue_drop;
  logic [NUM_PORTS-1:0][NUM_QUEUES-1:0][QUEUE_BITS-1:0]  queue_channel;
  logic [NUM_PORTS-1:0][NUM_QUEUES-1:0]                  queue_release;
  logic [NUM_PORTS-1:0][NUM_QUEUES-1:0]                  pick;
  logic [NUM_PORTS-1:0][NUM_PORTS-1:0]                   pick_port;
  logic [NUM_PORTS-1:0]                                  pick_drop;
  logic [NUM_PORTS-1:0][QUEUE_BITS-1:0]                  pick_channel;
  logic [NUM_PORTS-1:0][NUM_QUEUES-1:0]                  grant;
  logic [NUM_PORTS-1:0]                                  input_granted;
  logic [NUM_PORTS-1:0]                                  credit_taken;
  logic [NUM_PORTS-1:0][QUEUE_BITS-1:0]                  credit_channel;
  logic [NUM_PORTS-1:0]                                  release_valid;
  logic [NUM_PORTS-1:0][NUM_QUEUES-1:0]                  vc_request;
  logic [NUM_PORTS-1:0][NUM_QUEUES-1:0]                  vc_eject;
  logic [NUM_PORTS-1:0][NUM_QUEUES-1:0][NUM_LINKS-1:0]   vc_mask;
  logic [NUM_PORTS-1:0][NUM_QUEUES-1:0]                  vc_grant;
  logic [NUM_PORTS-1:0][NUM_QUEUES-1:0][NUM_PORTS-1:0]   vc_grant_port;
  logic [NUM_PORTS-1:0][NUM_QUEUES-1:0]                  vc_grant_vc;
  logic [NUM_PORTS-1:0][NUM_QUEUES-1:0]                  handover_blocked;
  logic [NUM_PORTS-1:0][NUM_QUEUES-1:0]                  credit_ok_sent;
  logic [NUM_PORTS-1:0][NUM_QUEUES-1:0]                  credit_ok_idle;

  // TEST
  // The scan chains are stitched in the layout flow, so the RTL leaves them open.
  logic unused_scan_in;

  assign unused_scan_in = ^scan_in;
  assign scan_out = '0;

  // PORT ARRAYS
  assign pin_rx_valid[0] = link0_rx_valid;
  assign pin_rx_valid[1] = link1_rx_valid;
  assign pin_rx_valid[2] = link2_rx_valid;
  assign pin_rx_valid[3] = link3_rx_valid;
  assign pin_rx_valid[4] = link4_rx_valid;
  assign pin_rx_valid[5] = link5_rx_valid;
  assign pin_rx_valid[6] = link6_rx_valid;
  assign pin_rx_valid[7] = link7_rx_valid;
  assign pin_rx_valid[8] = local_rx_valid;

  assign pin_rx_vc[0] = link0_rx_vc;
  assign pin_rx_vc[1] = link1_rx_vc;
  assign pin_rx_vc[2] = link2_rx_vc;
  assign pin_rx_vc[3] = link3_rx_vc;
  assign pin_rx_vc[4] = link4_rx_vc;
  assign pin_rx_vc[5] = link5_rx_vc;
  assign pin_rx_vc[6] = link6_rx_vc;
  assign pin_rx_vc[7] = link7_rx_vc;
  assign pin_rx_vc[8] = local_rx_vc;

  assign pin_rx_flit[0] = link0_rx_flit;
  assign pin_rx_flit[1] = link1_rx_flit;
  assign pin_rx_flit[2] = link2_rx_flit;
  assign pin_rx_flit[3] = link3_rx_flit;
  assign pin_rx_flit[4] = link4_rx_flit;
  assign pin_rx_flit[5] = link5_rx_flit;
  assign pin_rx_flit[6] = link6_rx_flit;
  assign pin_rx_flit[7] = link7_rx_flit;
  assign pin_rx_flit[8] = local_rx_flit;

  assign pin_tx_credit[0] = link0_tx_credit;
  assign pin_tx_credit[1] = link1_tx_credit;
  assign pin_tx_credit[2] = link2_tx_credit;
  assign pin_tx_credit[3] = link3_tx_credit;
  assign pin_tx_credit[4] = link4_tx_credit;
  assign pin_tx_credit[5] = link5_tx_credit;
  assign pin_tx_credit[6] = link6_tx_credit;
  assign pin_tx_credit[7] = link7_tx_credit;
  assign pin_tx_credit[8] = local_tx_credit;

  assign link0_rx_credit = pin_rx_credit[0];
  assign link1_rx_credit = pin_rx_credit[1];
  assign link2_rx_credit = pin_rx_credit[2];
  assign link3_rx_credit = pin_rx_credit[3];
  assign link4_rx_credit = pin_rx_credit[4];
  assign link5_rx_credit = pin_rx_credit[5];
  assign link6_rx_credit = pin_rx_credit[6];
  assign link7_rx_credit = pin_rx_credit[7];
  assign local_rx_credit = pin_rx_credit[8];

  assign link0_tx_valid = pin_tx_valid[0];
  assign link1_tx_valid = pin_tx_valid[1];
  assign link2_tx_valid = pin_tx_valid[2];
  assign link3_tx_valid = pin_tx_valid[3];
  assign link4_tx_valid = pin_tx_valid[4];
  assign link5_tx_valid = pin_tx_valid[5];
  assign link6_tx_valid = pin_tx_valid[6];
  assign link7_tx_valid = pin_tx_valid[7];
  assign local_tx_valid = pin_tx_valid[8];

  assign link0_tx_vc = pin_tx_vc[0];
  assign link1_tx_vc = pin_tx_vc[1];
  assign link2_tx_vc = pin_tx_vc[2];
  assign link3_tx_vc = pin_tx_vc[3];
  assign link4_tx_vc = pin_tx_vc[4];
  assign link5_tx_vc = pin_tx_vc[5];
  assign link6_tx_vc = pin_tx_vc[6];
  assign link7_tx_vc = pin_tx_vc[7];
  assign local_tx_vc = pin_tx_vc[8];

  assign link0_tx_flit = pin_tx_flit[0];
  assign link1_tx_flit = pin_tx_flit[1];
  assign link2_tx_flit = pin_tx_flit[2];
  assign link3_tx_flit = pin_tx_flit[3];
  assign link4_tx_flit = pin_tx_flit[4];
  assign link5_tx_flit = pin_tx_flit[5];
  assign link6_tx_flit = pin_tx_flit[6];
  assign link7_tx_flit = pin_tx_flit[7];
  assign local_tx_flit = pin_tx_flit[8];

  // RESET, AXI SLAVE AND REGISTERS
  reset_delay u_reset_delay (
    .clk        (clk),
    .rst_n      (rst_n),
    .core_rst_n (core_rst_n)
  );

  axi_slave u_axi_slave (
    .s_axi_aclk    (s_axi_aclk),
    .s_axi_aresetn (s_axi_aresetn),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .rst_n         (rst_n),
    .core_rst_n    (core_rst_n),
    .wr_request    (wr_request),
    .wr_addr       (wr_addr),
    .wr_data       (wr_data),
    .wr_strb       (wr_strb),
    .wr_done       (wr_done),
    .wr_error      (wr_error),
    .rd_request    (rd_request),
    .rd_addr       (rd_addr),
    .rd_done       (rd_done),
    .rd_data       (rd_data),
    .rd_error      (rd_error)
  );

  register_file u_register_file (
    .clk          (clk),
    .core_rst_n   (core_rst_n),
    .wr_request   (wr_request),
    .wr_addr      (wr_addr),
    .wr_data      (wr_data),
    .wr_strb      (wr_strb),
    .wr_done      (wr_done),
    .wr_error     (wr_error),
    .rd_request   (rd_request),
    .rd_addr      (rd_addr),
    .rd_done      (rd_done),
    .rd_data      (rd_data),
    .rd_error     (rd_error),
    .rx_flit      (rx_event),
    .tx_flit      (tx_event),
    .dropped      (drop_event),
    .error        (error_event),
    .node_id      (node_id),
    .dim_enable   (dim_enable),
    .route_enable (route_enable)
  );

  // PORTS
  for (genvar port = 0; port < NUM_PORTS; port++) begin : g_port
    input_unit #(.PORT(port)) u_input (
      .clk               (clk),
      .rst_n             (core_rst_n),
      .test_enable       (scan_en),
      .node_id           (node_id),
      .dim_enable        (dim_enable),
      .rx_valid          (pin_rx_valid[port]),
      .rx_vc             (pin_rx_vc[port]),
      .rx_flit           (pin_rx_flit[port]),
      .rx_credit         (pin_rx_credit[port]),
      .write_valid       (write_valid[port]),
      .write_queue       (write_queue[port]),
      .head_waiting      (head_waiting[port]),
      .has_space         (has_space[port]),
      .can_capture       (can_capture[port]),
      .capture_slot      (capture_slot[port]),
      .capture_valid     (capture_valid[port]),
      .capture_mask      (capture_mask[port]),
      .capture_eject     (capture_eject[port]),
      .capture_body      (capture_body[port]),
      .refill_valid      (refill_valid[port]),
      .refill_queue      (refill_queue[port]),
      .refill_mask       (refill_mask[port]),
      .refill_eject      (refill_eject[port]),
      .refill_body       (refill_body[port]),
      .read_enable       (read_enable[port]),
      .read_address      (read_address[port]),
      .send_valid        (send_valid[port]),
      .send_head         (send_head[port]),
      .send_queue        (send_queue[port]),
      .send_slot         (send_slot[port]),
      .send_drop         (send_drop[port]),
      .send_port         (send_port[port]),
      .send_tag          (send_tag[port]),
      .refill_land       (refill_land[port]),
      .refill_land_queue (refill_land_queue[port]),
      .flit_valid        (flit_valid[port]),
      .flit_port         (flit_port[port]),
      .flit_tag          (flit_tag[port]),
      .flit_data         (flit_data[port]),
      .rx_event          (rx_event[port]),
      .drop_event        (drop_event[port]),
      .error_event       (error_event[port])
    );

    queue_control #(.PORT(port)) u_queue_control (
      .clk               (clk),
      .rst_n             (core_rst_n),
      .test_enable       (scan_en),
      .route_enable      (route_enable),
      .write_valid       (write_valid[port]),
      .write_queue       (write_queue[port]),
      .head_waiting      (head_waiting[port]),
      .has_space         (has_space[port]),
      .can_capture       (can_capture[port]),
      .capture_slot      (capture_slot[port]),
      .capture_valid     (capture_valid[port]),
      .capture_mask      (capture_mask[port]),
      .capture_eject     (capture_eject[port]),
      .capture_body      (capture_body[port]),
      .refill_valid      (refill_valid[port]),
      .refill_queue      (refill_queue[port]),
      .refill_mask       (refill_mask[port]),
      .refill_eject      (refill_eject[port]),
      .refill_body       (refill_body[port]),
      .eligible          (eligible[port]),
      .queue_port        (queue_port[port]),
      .queue_drop        (queue_drop[port]),
      .queue_channel     (queue_channel[port]),
      .queue_release     (queue_release[port]),
      .pick              (pick[port]),
      .pick_port         (pick_port[port]),
      .pick_drop         (pick_drop[port]),
      .pick_channel      (pick_channel[port]),
      .grant             (grant[port]),
      .input_granted     (input_granted[port]),
      .vc_request        (vc_request[port]),
      .vc_eject          (vc_eject[port]),
      .vc_mask           (vc_mask[port]),
      .vc_grant          (vc_grant[port]),
      .vc_grant_port     (vc_grant_port[port]),
      .vc_grant_vc       (vc_grant_vc[port]),
      .handover_blocked  (handover_blocked),
      .credit_ok_sent    (credit_ok_sent),
      .credit_ok_idle    (credit_ok_idle),
      .read_enable       (read_enable[port]),
      .read_address      (read_address[port]),
      .send_valid        (send_valid[port]),
      .send_head         (send_head[port]),
      .send_queue        (send_queue[port]),
      .send_slot         (send_slot[port]),
      .send_drop         (send_drop[port]),
      .send_port         (send_port[port]),
      .send_tag          (send_tag[port]),
      .refill_land       (refill_land[port]),
      .refill_land_queue (refill_land_queue[port])
    );

    output_unit u_output (
      .clk           (clk),
      .rst_n         (core_rst_n),
      .out_valid     (out_valid[port]),
      .out_tag       (out_tag[port]),
      .out_flit      (out_flit[port]),
      .tx_valid      (pin_tx_valid[port]),
      .tx_vc         (pin_tx_vc[port]),
      .tx_flit       (pin_tx_flit[port]),
      .tx_credit     (pin_tx_credit[port]),
      .credit_return (credit_return[port]),
      .tx_event      (tx_event[port])
    );
  end

  // ALLOCATORS
  switch_allocator u_switch_allocator (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .eligible       (eligible),
    .queue_port     (queue_port),
    .queue_drop     (queue_drop),
    .queue_channel  (queue_channel),
    .queue_release  (queue_release),
    .pick           (pick),
    .pick_port      (pick_port),
    .pick_drop      (pick_drop),
    .pick_channel   (pick_channel),
    .grant          (grant),
    .input_granted  (input_granted),
    .credit_taken   (credit_taken),
    .credit_channel (credit_channel),
    .release_valid  (release_valid)
  );

  vc_allocator u_vc_allocator (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .request          (vc_request),
    .request_eject    (vc_eject),
    .request_mask     (vc_mask),
    .credit_ok_idle   (credit_ok_idle),
    .release_valid    (release_valid),
    .release_channel  (credit_channel),
    .grant            (vc_grant),
    .grant_port       (vc_grant_port),
    .grant_vc         (vc_grant_vc),
    .handover_blocked (handover_blocked)
  );

  credit_matrix u_credit_matrix (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .credit_return  (credit_return),
    .credit_taken   (credit_taken),
    .credit_channel (credit_channel),
    .credit_ok_sent (credit_ok_sent),
    .credit_ok_idle (credit_ok_idle)
  );

  // CROSSBAR
  crossbar u_crossbar (
    .in_valid  (flit_valid),
    .in_port   (flit_port),
    .in_tag    (flit_tag),
    .in_flit   (flit_data),
    .out_valid (out_valid),
    .out_tag   (out_tag),
    .out_flit  (out_flit)
  );

endmodule
