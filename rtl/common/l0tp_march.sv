// March C- memory test

module l0tp_march #(parameter int ADDRESS_BITS = 8, parameter int DATA_BITS = 32) (
  input  logic clk, input logic rst_n, input logic start,
  output logic active,                       // BIST owns the SRAM while 1
  output logic enable, output logic write, output logic read,
  output logic [ADDRESS_BITS-1:0] address, output logic [DATA_BITS-1:0] data,
  input  logic [DATA_BITS-1:0] read_data,    // SRAM output through its pin register, valid two cycles after a read
  output logic done, output logic fail);

  // Elements: up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, down r0
  localparam logic [2:0] LAST_ELEMENT = 3'd5;
  localparam logic [2:0] FINISHING = 3'd6;
  localparam logic [ADDRESS_BITS-1:0] TOP_ADDRESS = '1;

  logic [2:0]              element;
  logic                    second;
  logic                    value;
  logic [2:0]              element_next;
  logic                    second_next;
  logic [ADDRESS_BITS-1:0] address_next;
  logic                    active_next;
  logic                    single;
  logic                    descending;
  logic                    last_address;
  logic                    last_operation;
  logic                    read_next;
  logic                    write_next;
  logic [1:0]              check;
  logic [1:0]              expected;

  // Step through elements, addresses and operations
  assign single = element == 3'd0 || element == LAST_ELEMENT;
  assign descending = element >= 3'd3;
  assign last_address = descending ? address == '0 : address == TOP_ADDRESS;
  assign last_operation = single || second;

  always_comb begin
    element_next = element;
    second_next = second;
    address_next = address;
    active_next = active;
    if (start) begin
      element_next = '0;
      second_next = 1'b0;
      address_next = '0;
      active_next = 1'b1;
    end else if (active && element == FINISHING) begin
      active_next = check != 2'b00;
    end else if (active) begin
      second_next = !single && !second;
      if (last_operation && last_address) begin
        element_next = element + 3'd1;
        address_next = element >= 3'd2 ? TOP_ADDRESS : '0;
      end else if (last_operation) begin
        address_next = descending ? address - 1'b1 : address + 1'b1;
      end
    end
  end

  // Register the operation so that the SRAM pins are driven from flops
  assign read_next = active_next && element_next != 3'd0 && element_next <= LAST_ELEMENT && !second_next;
  assign write_next = active_next && element_next <= 3'd4 && (element_next == 3'd0 || second_next);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      element <= '0;
      second <= 1'b0;
      address <= '0;
      read <= 1'b0;
      write <= 1'b0;
      enable <= 1'b0;
      value <= 1'b0;
    end else begin
      active <= active_next;
      element <= element_next;
      second <= second_next;
      address <= address_next;
      read <= read_next;
      write <= write_next;
      enable <= read_next || write_next;
      value <= element_next == 3'd1 || element_next == 3'd3;
    end
  end

  assign data = {DATA_BITS{value}};

  // Report the end of the test
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done <= 1'b0;
    end else if (start) begin
      done <= 1'b0;
    end else if (active && !active_next) begin
      done <= 1'b1;
    end
  end

  // Compare read data two cycles after each read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check <= '0;
      expected <= '0;
      fail <= 1'b0;
    end else if (start) begin
      check <= '0;
      fail <= 1'b0;
    end else begin
      check <= {check[0], read};
      expected <= {expected[0], element == 3'd2 || element == 3'd4};
      if (check[1] && read_data != {DATA_BITS{expected[1]}}) begin
        fail <= 1'b1;
      end
    end
  end

endmodule
