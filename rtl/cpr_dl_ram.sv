module cpr_dl_ram #(
  parameter int WIDTH = 21
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             test_enable,
  input  logic             write_valid,
  input  logic [4:0]       write_address,
  input  logic [WIDTH-1:0] write_data,
  input  logic             read_valid,
  input  logic [4:0]       read_address,
  input  logic             read_done,
  output logic [WIDTH-1:0] read_data
);

  localparam logic [45:0] WRITE_MASK = ~({46{1'b1}} << WIDTH);

  logic             flag_clk;
  logic             write_clk;
  logic             read_clk;
  logic             data_clk;
  logic             write_enable;
  logic             read_enable;
  logic [4:0]       write_address_q;
  logic [WIDTH-1:0] write_data_q;
  logic [4:0]       read_address_q;

  // verilator lint_off UNUSEDSIGNAL
  logic [45:0]      macro_data;
  // verilator lint_on UNUSEDSIGNAL

  // write and read enables
  cpr_cg u_cg_flag (
    .clk        (clk),
    .enable     (rst | write_valid | write_enable | read_valid | read_enable),
    .test_enable(test_enable),
    .gated_clk  (flag_clk)
  );

  always_ff @(posedge flag_clk) begin
    if (rst) begin
      write_enable <= 1'b0;
      read_enable <= 1'b0;
    end else begin
      write_enable <= write_valid;
      read_enable <= read_valid;
    end
  end

  // write address and data
  cpr_cg u_cg_write (
    .clk        (clk),
    .enable     (write_valid),
    .test_enable(test_enable),
    .gated_clk  (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_address_q <= write_address;
    write_data_q <= write_data;
  end

  // read address
  cpr_cg u_cg_read (
    .clk        (clk),
    .enable     (read_valid),
    .test_enable(test_enable),
    .gated_clk  (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_address_q <= read_address;
  end

  // macro, unused bits masked off
  fakeregfile_32x46 u_macro (
    .rdata_out(macro_data),
    .raddr_in (read_address_q),
    .ren_in   (read_enable),
    .wdata_in (46'(write_data_q)),
    .waddr_in (write_address_q),
    .wen_in   (write_enable),
    .wmask_in (WRITE_MASK),
    .rclk     (clk),
    .wclk     (clk)
  );

  // read data
  cpr_cg u_cg_data (
    .clk        (clk),
    .enable     (read_done),
    .test_enable(test_enable),
    .gated_clk  (data_clk)
  );

  always_ff @(posedge data_clk) begin
    read_data <= macro_data[WIDTH-1:0];
  end

endmodule
