// -----------------------------------------------------------------------------
// mdu_cur_buffer.sv : double-buffered current macroblock and row register
// -----------------------------------------------------------------------------
module mdu_cur_buffer (
  input  logic        clk,
  input  logic        rst_n,

  // search reads
  input  logic        read,
  input  logic [5:0]  read_address,
  input  logic [1:0]  step,

  // loader writes
  input  logic        write,
  input  logic [5:0]  write_address,
  input  logic [63:0] write_data,

  // broadcast root
  output logic [63:0] cur_word
);

  logic [63:0] read_data;
  logic [63:0] next_half0;
  logic [63:0] row_half0;
  logic [63:0] row_half1;

  // The loader holds its current words off the two read cycles of every
  // pass row, so a read and a write never meet.
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert ((read & write) !== 1'b1);
    end
  end

  mdu_sram_64x64 u_bank (
    .clk        (clk),
    .enable     (read | write),
    .write      (write),
    .address    (write ? write_address : read_address),
    .write_data (write_data),
    .read_data  (read_data)
  );

  // word sequence of a pass row
  // Steps 0 and 1 pass row y from the read register, steps 2 and 3 send
  // row y - 1 from the row register. Half 0 of row y waits in next_half0,
  // because the read register already holds half 1 when step 2 comes.
  always_ff @(posedge clk) begin
    case (step)
      2'd0: begin
        cur_word   <= read_data;
        next_half0 <= read_data;
      end
      2'd1: begin
        cur_word <= read_data;
      end
      2'd2: begin
        cur_word  <= row_half0;
        row_half0 <= next_half0;
      end
      default: begin
        cur_word  <= row_half1;
        row_half1 <= read_data;
      end
    endcase
  end

endmodule
