// Netlist bench harness

  localparam real CORE_PERIOD_NS = 6.4516;
  localparam real SCAN_PERIOD_NS = 50.0;
  localparam int CONTROL_OUTPUTS = 10;
  localparam int ERROR_PRINT_LIMIT = 40;

  // Ports. The resets start unknown, so that no reset edge at time 0 clears
  // the flops before a scan run.
  logic clk = 1'b0;
  logic axil_clk = 1'b0;
  logic rst_n;
  logic axil_rst_n;
  logic [CHANNELS*SAMPLE_BITS-1:0] adc_sample = '0;
  logic primitive_valid;
  logic [TIMESTAMP_BITS-1:0] primitive_timestamp;
  logic [SECTORS-1:0] primitive_low;
  logic [SECTORS-1:0] primitive_high;
  logic [CHANNELS-1:0] primitive_hit;
  logic accept_valid = 1'b0;
  logic accept_ready;
  logic [TIMESTAMP_BITS-1:0] accept_timestamp = '0;
  logic [63:0] readout_tdata;
  logic readout_tvalid;
  logic readout_tready = 1'b0;
  logic readout_tlast;
  logic axil_awvalid = 1'b0;
  logic axil_awready;
  logic [11:0] axil_awaddr = '0;
  logic axil_wvalid = 1'b0;
  logic axil_wready;
  logic [31:0] axil_wdata = '0;
  logic [3:0] axil_wstrb = '0;
  logic axil_bvalid;
  logic axil_bready = 1'b1;
  logic [1:0] axil_bresp;
  logic axil_arvalid = 1'b0;
  logic axil_arready;
  logic [11:0] axil_araddr = '0;
  logic axil_rvalid;
  logic axil_rready = 1'b1;
  logic [31:0] axil_rdata;
  logic [1:0] axil_rresp;
  logic power_off_request = 1'b0;
  logic power_off_ack;
  logic scan_enable = 1'b0;
  logic scan_mode = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  l0tp dut (
    .clk                 (clk),
    .rst_n               (rst_n),
    .adc_sample          (adc_sample),
    .primitive_valid     (primitive_valid),
    .primitive_timestamp (primitive_timestamp),
    .primitive_low       (primitive_low),
    .primitive_high      (primitive_high),
    .primitive_hit       (primitive_hit),
    .accept_valid        (accept_valid),
    .accept_ready        (accept_ready),
    .accept_timestamp    (accept_timestamp),
    .readout_tdata       (readout_tdata),
    .readout_tvalid      (readout_tvalid),
    .readout_tready      (readout_tready),
    .readout_tlast       (readout_tlast),
    .axil_clk            (axil_clk),
    .axil_rst_n          (axil_rst_n),
    .axil_awvalid        (axil_awvalid),
    .axil_awready        (axil_awready),
    .axil_awaddr         (axil_awaddr),
    .axil_wvalid         (axil_wvalid),
    .axil_wready         (axil_wready),
    .axil_wdata          (axil_wdata),
    .axil_wstrb          (axil_wstrb),
    .axil_bvalid         (axil_bvalid),
    .axil_bready         (axil_bready),
    .axil_bresp          (axil_bresp),
    .axil_arvalid        (axil_arvalid),
    .axil_arready        (axil_arready),
    .axil_araddr         (axil_araddr),
    .axil_rvalid         (axil_rvalid),
    .axil_rready         (axil_rready),
    .axil_rdata          (axil_rdata),
    .axil_rresp          (axil_rresp),
    .power_off_request   (power_off_request),
    .power_off_ack       (power_off_ack),
    .scan_enable         (scan_enable),
    .scan_mode           (scan_mode),
    .scan_in             (scan_in),
    .scan_out            (scan_out)
  );

  // Clocks: axil_clk is clk divided by two with aligned rising edges, or
  // equal to clk at the scan period
  real period_ns = CORE_PERIOD_NS;
  bit scan_clocks = 0;
  bit clocks_on = 0;
  longint cycle = 0;

  initial begin
    wait (clocks_on);
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
      if (scan_clocks)
        axil_clk = clk;
      else if (clk)
        axil_clk = ~axil_clk;
    end
  end

  // Benches act once a cycle, at the falling clk edge
  event tick;

  always @(negedge clk) begin
    cycle++;
    -> tick;
  end

  // Error count and the closing line
  int errors = 0;

  function automatic void error(string what);
    errors++;
    if (errors <= ERROR_PRINT_LIMIT)
      $display("ERROR [%0d] %s", cycle, what);
    else if (errors == ERROR_PRINT_LIMIT + 1)
      $display("ERROR further errors not printed");
  endfunction

  // Count a summary failure, printed whatever the count
  function automatic void failure(string what);
    errors++;
    $display("FAIL [%0d] %s", cycle, what);
  endfunction

  task automatic finish_bench(string name);
    $display("%s: %0d cycles, %0d errors", name, cycle, errors);
    if (errors == 0) begin
      $display("NETSIM PASS %s", name);
    end else begin
      $display("NETSIM FAIL %s", name);
      $error("%0d errors", errors);
    end
    $finish;
  endtask

  // Seed the calling thread's random stimulus from +seed=N
  function automatic void seed_stimulus();
    int seed;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $display("seed %0d", seed);
  endfunction

  task automatic cycles(int count);
    repeat (count) @(tick);
  endtask

  // Control outputs, in the order of their names below
  function automatic logic [CONTROL_OUTPUTS-1:0] control_outputs();
    return {primitive_valid, accept_ready, readout_tvalid, readout_tlast, axil_awready, axil_wready,
            axil_arready, axil_bvalid, axil_rvalid, power_off_ack};
  endfunction

  localparam string CONTROL_NAME [CONTROL_OUTPUTS] = '{
    "primitive_valid", "accept_ready", "readout_tvalid", "readout_tlast", "axil_awready", "axil_wready",
    "axil_arready", "axil_bvalid", "axil_rvalid", "power_off_ack"
  };

  function automatic string unknown_controls();
    logic [CONTROL_OUTPUTS-1:0] value;
    string names;
    value = control_outputs();
    names = "";
    for (int i = 0; i < CONTROL_OUTPUTS; i++)
      if ($isunknown(value[CONTROL_OUTPUTS - 1 - i]))
        names = {names, names == "" ? "" : " ", CONTROL_NAME[i]};
    return names;
  endfunction

  // Register transfers, driven at the falling clk edge in the first half of
  // each axil_clk cycle, as the top-level testbench does
  localparam int REGISTER_WAIT = 200;

  task automatic axil_edge();
    do
      @(tick);
    while (axil_clk !== 1'b1);
  endtask

  task automatic register_write(int address, int data);
    bit address_done;
    bit data_done;
    bit address_taken;
    bit data_taken;
    int waited;
    axil_edge();
    axil_awaddr = 12'(address);
    axil_wdata = data;
    axil_wstrb = 4'hF;
    axil_awvalid = 1;
    axil_wvalid = 1;
    address_done = 0;
    data_done = 0;
    waited = 0;
    while (!(address_done && data_done)) begin
      address_taken = axil_awvalid && axil_awready === 1'b1;
      data_taken = axil_wvalid && axil_wready === 1'b1;
      axil_edge();
      if (address_taken) begin
        address_done = 1;
        axil_awvalid = 0;
      end
      if (data_taken) begin
        data_done = 1;
        axil_wvalid = 0;
      end
      if (++waited > REGISTER_WAIT) begin
        error($sformatf("register write to %03h not taken", address));
        axil_awvalid = 0;
        axil_wvalid = 0;
        return;
      end
    end
    waited = 0;
    while (axil_bvalid !== 1'b1) begin
      axil_edge();
      if (++waited > REGISTER_WAIT) begin
        error($sformatf("register write to %03h without response", address));
        return;
      end
    end
    if (axil_bresp !== 2'b00)
      error($sformatf("register write to %03h answered %b", address, axil_bresp));
    axil_edge();
  endtask

  task automatic register_read(int address, output logic [31:0] data);
    bit taken;
    int waited;
    data = 'x;
    axil_edge();
    axil_araddr = 12'(address);
    axil_arvalid = 1;
    waited = 0;
    forever begin
      taken = axil_arready === 1'b1;
      axil_edge();
      if (taken)
        break;
      if (++waited > REGISTER_WAIT) begin
        error($sformatf("register read of %03h not taken", address));
        axil_arvalid = 0;
        return;
      end
    end
    axil_arvalid = 0;
    waited = 0;
    while (axil_rvalid !== 1'b1) begin
      axil_edge();
      if (++waited > REGISTER_WAIT) begin
        error($sformatf("register read of %03h without response", address));
        return;
      end
    end
    data = axil_rdata;
    if (axil_rresp !== 2'b00)
      error($sformatf("register read of %03h answered %b", address, axil_rresp));
    axil_edge();
  endtask

  // Reset both domains for eight clk cycles from time 0
  task automatic reset_block();
    rst_n = 0;
    axil_rst_n = 0;
    clocks_on = 1;
    cycles(8);
    rst_n = 1;
    axil_rst_n = 1;
    $display("[%0d] resets released", cycle);
  endtask

  task automatic wait_ack(logic level, int limit, string what);
    int waited;
    waited = 0;
    while (power_off_ack !== level) begin
      @(tick);
      if (++waited > limit) begin
        error($sformatf("power_off_ack not %b within %0d cycles %s", level, limit, what));
        return;
      end
    end
    $display("[%0d] power_off_ack %b, %0d cycles %s", cycle, level, waited, what);
  endtask
