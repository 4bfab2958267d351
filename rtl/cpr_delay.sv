module cpr_delay #(
  parameter int LANES = 2
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                test_enable,
  input  logic                in_valid,
  input  logic                in_frame,
  input  logic [40*LANES-1:0] in_data,
  output logic                rd_valid,
  output logic                rd_frame,
  output logic [40*LANES-1:0] rd_data
);

  localparam int SLICE = 10 * LANES;
  localparam int READ_DISTANCE = 23;
  localparam int READ_CYCLE = READ_DISTANCE + 1;
  localparam int LAST_CYCLE = READ_CYCLE + 2;

  logic [4:0]            write_pointer;
  logic [4:0]            read_pointer;
  logic [LAST_CYCLE:1]   valid_delay;
  logic                  valid_clk;

  // write pointer, free running
  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
    end else begin
      write_pointer <= write_pointer + 5'd1;
    end
  end

  assign read_pointer = write_pointer - 5'(READ_DISTANCE);

  // valid delay, valid_delay[n] belongs to cycle n
  cpr_cg u_cg_valid (
    .clk        (clk),
    .enable     (rst | in_valid | (|valid_delay)),
    .test_enable(test_enable),
    .gated_clk  (valid_clk)
  );

  always_ff @(posedge valid_clk) begin
    if (rst) begin
      valid_delay <= '0;
    end else begin
      valid_delay <= {valid_delay[LAST_CYCLE-1:1], in_valid};
    end
  end

  assign rd_valid = valid_delay[LAST_CYCLE];

  // one macro per quarter of the block, frame beside slice 0
  for (genvar k = 0; k < 4; k++) begin : gen_ram
    localparam int WIDTH = (k == 0) ? SLICE + 1 : SLICE;

    logic [WIDTH-1:0] write_data;
    logic [WIDTH-1:0] read_data;

    if (k == 0) begin : gen_frame
      assign write_data = {in_frame, in_data[SLICE-1:0]};
      assign rd_frame = read_data[SLICE];
    end else begin : gen_data
      assign write_data = in_data[k*SLICE +: SLICE];
    end

    cpr_dl_ram #(
      .WIDTH(WIDTH)
    ) u_ram (
      .clk          (clk),
      .rst          (rst),
      .test_enable  (test_enable),
      .write_valid  (in_valid),
      .write_address(write_pointer),
      .write_data   (write_data),
      .read_valid   (valid_delay[READ_CYCLE-1]),
      .read_address (read_pointer),
      .read_done    (valid_delay[READ_CYCLE+1]),
      .read_data    (read_data)
    );

    assign rd_data[k*SLICE +: SLICE] = read_data[SLICE-1:0];
  end

  // the word read at edge 25 was written at edge 2 and must not have been overwritten
  always_ff @(posedge clk) begin
    if (!rst && valid_delay[READ_CYCLE-1]) begin
      assert (READ_DISTANCE < 32 && 5'(write_pointer - read_pointer) == 5'(READ_DISTANCE));
    end
  end

endmodule
