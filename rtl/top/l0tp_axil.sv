// AXI4-Lite slave

module l0tp_axil (
  input  logic        axil_clk,
  input  logic        axil_rst_n,
  input  logic        core_rst_n,
  input  logic        scan_mode,
  input  logic        core_running,

  // write
  input  logic        axil_awvalid,
  output logic        axil_awready,
  input  logic [11:0] axil_awaddr,
  input  logic        axil_wvalid,
  output logic        axil_wready,
  input  logic [31:0] axil_wdata,
  input  logic [3:0]  axil_wstrb,
  output logic        axil_bvalid,
  input  logic        axil_bready,
  output logic [1:0]  axil_bresp,

  // read
  input  logic        axil_arvalid,
  output logic        axil_arready,
  input  logic [11:0] axil_araddr,
  output logic        axil_rvalid,
  input  logic        axil_rready,
  output logic [31:0] axil_rdata,
  output logic [1:0]  axil_rresp,

  // register file in the core domain
  output logic        request_valid,
  output logic        request_write,
  output logic [11:0] request_address,
  output logic [31:0] request_data,
  output logic [3:0]  request_strobe,
  input  logic        response_valid,
  input  logic [31:0] response_data,
  input  logic        response_error
);

  logic        rst_n;
  logic        ready_rst_n;
  logic        core_running_axil;
  logic        response_seen;
  logic        write_address_held;
  logic        write_data_held;
  logic        write_failed;
  logic        read_address_held;
  logic [11:0] write_address;
  logic [11:0] read_address;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  logic        last_grant_write;
  logic        write_error;
  logic        read_error;

  logic        address_take;
  logic        data_take;
  logic        read_take;
  logic        write_held;
  logic        write_abort;
  logic        read_abort;
  logic        write_complete;
  logic        read_complete;
  logic        issue_allowed;
  logic        write_wanted;
  logic        grant_write;
  logic        grant_read;
  logic        write_address_held_next;
  logic        write_data_held_next;
  logic        read_address_held_next;
  logic        bvalid_next;
  logic        rvalid_next;

  l0tp_reset_sync u_reset_sync (
    .clk          (axil_clk),
    .rst_n        (axil_rst_n),
    .scan_mode    (scan_mode),
    .synced_rst_n (rst_n)
  );

  // Clear the readies as soon as either reset asserts, so that no address
  // or data is taken at the next edge while the core is already in reset.
  // The core reset comes from its synchronizer on clk, whose release is
  // timed to axil_clk like any path between the two clocks.
  assign ready_rst_n = rst_n & core_rst_n;

  // take the core state through synchronizers
  l0tp_sync u_running_sync (
    .clk   (axil_clk),
    .rst_n (rst_n),
    .d     (core_running),
    .q     (core_running_axil)
  );

  l0tp_sync u_response_sync (
    .clk   (axil_clk),
    .rst_n (rst_n),
    .d     (response_valid),
    .q     (response_seen)
  );

  // detect handshakes
  assign address_take = axil_awvalid && axil_awready;
  assign data_take = axil_wvalid && axil_wready;
  assign read_take = axil_arvalid && axil_arready;

  // A transaction held while the core domain is in reset ends with SLVERR.
  // A write whose address was taken before the reset is marked and fails
  // once its data arrives. Data alone held at the reset waits for an
  // address taken afterwards, and the write is then done.
  assign write_held = write_address_held && write_data_held;
  assign write_abort = write_held && (write_failed || !core_running_axil);
  assign read_abort = read_address_held && !core_running_axil;
  assign write_complete = write_abort || (request_valid && request_write && response_seen);
  assign read_complete = read_abort || (request_valid && !request_write && response_seen);

  // grant requests in turn
  assign issue_allowed = !request_valid && !response_seen && core_running_axil;
  assign write_wanted = write_held && !write_failed;
  assign grant_write = issue_allowed && write_wanted && (!read_address_held || !last_grant_write);
  assign grant_read = issue_allowed && read_address_held && (!write_wanted || last_grant_write);

  // compute the next handshake state
  assign write_address_held_next = (write_address_held || address_take) && !write_complete;
  assign write_data_held_next = (write_data_held || data_take) && !write_complete;
  assign read_address_held_next = (read_address_held || read_take) && !read_complete;
  assign bvalid_next = write_complete || (axil_bvalid && !axil_bready);
  assign rvalid_next = read_complete || (axil_rvalid && !axil_rready);

  always_ff @(posedge axil_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_address_held <= 1'b0;
      write_data_held <= 1'b0;
      write_failed <= 1'b0;
      read_address_held <= 1'b0;
      axil_bvalid <= 1'b0;
      axil_rvalid <= 1'b0;
      request_valid <= 1'b0;
      last_grant_write <= 1'b0;
    end else begin
      write_address_held <= write_address_held_next;
      write_data_held <= write_data_held_next;
      read_address_held <= read_address_held_next;
      write_failed <= (write_failed || (!core_running_axil && write_address_held)) && !write_complete;
      axil_bvalid <= bvalid_next;
      axil_rvalid <= rvalid_next;

      // hold requests until answered
      if (grant_write || grant_read) begin
        request_valid <= 1'b1;
        last_grant_write <= grant_write;
      end else if (request_valid && (response_seen || !core_running_axil)) begin
        request_valid <= 1'b0;
      end
    end
  end

  // register the ready outputs
  always_ff @(posedge axil_clk or negedge ready_rst_n) begin
    if (!ready_rst_n) begin
      axil_awready <= 1'b0;
      axil_wready <= 1'b0;
      axil_arready <= 1'b0;
    end else begin
      axil_awready <= core_running_axil && !write_address_held_next && !bvalid_next;
      axil_wready <= core_running_axil && !write_data_held_next && !bvalid_next;
      axil_arready <= core_running_axil && !read_address_held_next && !rvalid_next;
    end
  end

  // Hold the request for the core in registers that no reset clears, so
  // that an axil reset never changes a request that the core has started.
  // Each is loaded when its transfer is taken, before the grant, and its
  // ready stays 0 until the response. The core answers a started request
  // within 8 clk cycles of the reset asserting, and the slave cannot take
  // a transfer again for at least 14, because the reset lasts 4 axil_clk
  // cycles and both synchronizers must fill after it.
  always_ff @(posedge axil_clk) begin
    if (address_take) begin
      write_address <= axil_awaddr;
    end
    if (data_take) begin
      write_data <= axil_wdata;
      write_strobe <= axil_wstrb;
    end
    if (read_take) begin
      read_address <= axil_araddr;
    end
    if (grant_write || grant_read) begin
      request_write <= grant_write;
    end
  end

  assign request_address = request_write ? write_address : read_address;
  assign request_data = write_data;
  assign request_strobe = write_strobe;

  // capture the responses
  always_ff @(posedge axil_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_error <= 1'b0;
      read_error <= 1'b0;
      axil_rdata <= '0;
    end else begin
      if (write_complete) begin
        write_error <= write_abort || response_error;
      end
      if (read_complete) begin
        read_error <= read_abort || response_error;
        axil_rdata <= read_abort ? '0 : response_data;
      end
    end
  end

  assign axil_bresp = {write_error, 1'b0};
  assign axil_rresp = {read_error, 1'b0};

endmodule
