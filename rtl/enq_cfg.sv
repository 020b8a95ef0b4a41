module enq_cfg
  import enq_pkg::*;
(
  input  logic                          clk_q,
  input  logic                          rst_q_n,
  input  logic                          clk_f,
  input  logic                          rst_f_n,
  input  logic                          rst_f_early_n,
  input  logic                          scan_en,

  input  logic                          ahb_hsel,
  input  logic [11:0]                   ahb_haddr,
  input  logic [1:0]                    ahb_htrans,
  input  logic                          ahb_hwrite,
  input  logic [2:0]                    ahb_hsize,
  input  logic [31:0]                   ahb_hwdata,
  input  logic                          ahb_hready,
  output logic [31:0]                   ahb_hrdata,
  output logic                          ahb_hreadyout,
  output logic                          ahb_hresp,

  output logic [PORTS-1:0][15:0]        port_range,
  output logic [QUEUES-1:0][1:0]        queue_type,
  output logic                          cfg_write,
  output logic [5:0]                    cfg_addr,
  output logic [31:0]                   cfg_wdata,
  input  logic [PORTS-1:0][31:0]        drop_count,
  input  logic [PORTS-1:0]              drop_pending,
  input  logic [PORTS-1:0][31:0]        ovf_count,
  input  logic [PORTS-1:0]              ovf_pending
);

  // fabric side
  logic        request;
  logic        busy_f;
  logic        ack_sync;
  logic        ready_sync;
  logic        bus_take;
  logic        bus_shape;
  logic        take;
  logic        legal;
  logic        raise;
  logic        finish;
  logic        abort;
  logic [1:0]  age;
  logic        settled;
  logic [5:0]  addr_hold;
  logic        write_hold;
  logic [31:0] wdata_hold;
  logic [31:0] read_data;

  // ahb_hready is low while this slave holds its data phase, and the
  // term on ahb_hreadyout only guards against a master that ignores it
  assign bus_take = ahb_hsel & ahb_hready & ahb_htrans[1] & ahb_hreadyout;
  assign bus_shape = (ahb_hsize == 3'd2) & (ahb_haddr[1:0] == 2'd0) & (ahb_haddr[11:10] == 2'd0) & (ahb_haddr[7:6] == 2'd0);

  // parked transfer
  logic       park;
  logic       parked;
  logic       parked_next;
  logic [1:0] park_recent;
  logic [5:0] park_addr;
  logic       park_write;
  logic       park_shape;

  // The synchronizer holds this side in reset until the fourth edge after the pin rises,
  // but the master may start a transfer at the first. Such a transfer is parked with
  // ahb_hreadyout low and taken when the reset ends. This relies on the master driving IDLE
  // while the pin is low, as AHB-Lite requires. Past its first two edges a parked transfer
  // is kept only while the early reset is released, so that it is dropped if the pin falls again.
  assign park = ~rst_f_n & bus_take;
  assign parked_next = park | (parked & ((park_recent != 2'b00) | rst_f_early_n));

  always_ff @(posedge clk_f) begin
    parked <= ~rst_f_n & parked_next;
    park_recent <= {park_recent[0], park};
  end

  always_ff @(posedge clk_f) begin
    if (park) begin
      park_addr <= {ahb_haddr[9:8], ahb_haddr[5:2]};
      park_write <= ahb_hwrite;
      park_shape <= bus_shape;
    end
  end

  // a parked transfer cannot meet a new address phase, because ahb_hreadyout is low
  assign take = bus_take | parked;
  assign legal = (parked ? park_shape : bus_shape) & ready_sync;

  // write data is taken at the first data-phase edge, and the request waits
  // two more edges, so that a reset pin falling before that edge has reached
  // this logic first and the write is dropped whole
  assign settled = ~write_hold | (age == 2'd2);
  assign abort = busy_f & ~ready_sync;
  assign raise = busy_f & ready_sync & settled & ~request & ~ack_sync;
  assign finish = busy_f & ready_sync & request & ack_sync;

  always_ff @(posedge clk_f) begin
    if (!rst_f_n) begin
      busy_f <= 1'b0;
      age <= 2'd0;
      request <= 1'b0;
      ahb_hreadyout <= ~parked_next;
      ahb_hresp <= 1'b0;
    end else begin
      busy_f <= take ? legal : (busy_f & ~finish & ~abort);
      age <= take ? 2'd0 : (age + {1'b0, age != 2'd2});
      request <= raise | (request & ~finish & ~abort);
      ahb_hreadyout <= ~take & (~busy_f | finish);
      ahb_hresp <= take ? ~legal : (busy_f ? abort : (ahb_hresp & ~ahb_hreadyout));
    end
  end

  // the address stays still in reset, so that a request seen by the queue
  // side before the reset is carried out whole
  always_ff @(posedge clk_f) begin
    if (take & legal & rst_f_n) begin
      addr_hold <= parked ? park_addr : {ahb_haddr[9:8], ahb_haddr[5:2]};
      write_hold <= parked ? park_write : ahb_hwrite;
    end
    if (busy_f & (age == 2'd0) & write_hold) begin
      wdata_hold <= ahb_hwdata;
    end
    if (finish & ~write_hold) begin
      ahb_hrdata <= read_data;
    end
  end

  // queue side
  logic        request_sync;
  logic        q_ready;
  logic [2:0]  recent;
  logic        busy_q;
  logic        ack;
  logic        start;
  logic        cmd_write;
  logic [5:0]  cmd_addr;
  logic [31:0] cmd_data;

  enq_sync #(
    .WIDTH (1)
  ) u_sync_request (
    .clk      (clk_q),
    .data_in  (request),
    .data_out (request_sync)
  );

  enq_sync #(
    .WIDTH (2)
  ) u_sync_status (
    .clk      (clk_f),
    .data_in  ({ack, q_ready}),
    .data_out ({ack_sync, ready_sync})
  );

  logic        hold_read;

  assign start = q_ready & request_sync & ~ack & ~busy_q;

  // after reset the request must be seen low on four edges in a row before
  // q_ready rises, so that a request raised by the fabric side before it
  // saw q_ready fall reaches this side first and is never acted on
  always_ff @(posedge clk_q) begin
    if (!rst_q_n) begin
      q_ready <= 1'b0;
      recent <= 3'b111;
      busy_q <= 1'b0;
      ack <= 1'b0;
    end else begin
      recent <= {recent[1:0], request_sync};
      q_ready <= q_ready | ~(|{recent, request_sync});
      busy_q <= start | (busy_q & hold_read);
      ack <= (busy_q & ~hold_read) | (ack & request_sync);
    end
  end

  always_ff @(posedge clk_q) begin
    if (start) begin
      cmd_addr <= addr_hold;
      cmd_write <= write_hold;
      cmd_data <= wdata_hold;
    end
  end

  assign cfg_write = busy_q & cmd_write;
  assign cfg_addr = cmd_addr;
  assign cfg_wdata = cmd_data;

  // register read
  logic [31:0]                    read_word;
  logic [QUEUES/16-1:0][31:0]     type_words;

  assign queue_type = type_words;

  always_comb begin
    case (cmd_addr[5:4])
      2'd0:    read_word = {16'd0, port_range[cmd_addr[3:0]]};
      2'd1:    read_word = type_words[cmd_addr[3:0]];
      2'd2:    read_word = drop_count[cmd_addr[3:0]];
      default: read_word = ovf_count[cmd_addr[3:0]];
    endcase
  end

  // a counter is read only while its carry is not in flight
  always_comb begin
    case (cmd_addr[5:4])
      2'd2:    hold_read = ~cmd_write & drop_pending[cmd_addr[3:0]];
      2'd3:    hold_read = ~cmd_write & ovf_pending[cmd_addr[3:0]];
      default: hold_read = 1'b0;
    endcase
  end

  always_ff @(posedge clk_q) begin
    if (busy_q) begin
      read_data <= read_word;
    end
  end

  // configuration registers
  for (genvar port = 0; port < PORTS; port++) begin : g_range
    logic        range_clk;
    logic        load;
    logic [15:0] value;

    assign load = cfg_write & (cmd_addr == {2'd0, 4'(port)});

    enq_icg u_icg (
      .clk     (clk_q),
      .en      (load | ~rst_q_n),
      .test_en (scan_en),
      .gclk    (range_clk)
    );

    always_ff @(posedge range_clk) begin
      if (!rst_q_n) begin
        value <= 16'hff00;
      end else begin
        value <= cmd_data[15:0];
      end
    end

    assign port_range[port] = value;
  end

  for (genvar word = 0; word < QUEUES / 16; word++) begin : g_type
    logic        type_clk;
    logic        load;
    logic [31:0] value;

    assign load = cfg_write & (cmd_addr == {2'd1, 4'(word)});

    enq_icg u_icg (
      .clk     (clk_q),
      .en      (load | ~rst_q_n),
      .test_en (scan_en),
      .gclk    (type_clk)
    );

    always_ff @(posedge type_clk) begin
      if (!rst_q_n) begin
        value <= 32'd0;
      end else begin
        value <= cmd_data;
      end
    end

    assign type_words[word] = value;
  end

endmodule
