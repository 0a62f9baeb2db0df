module hmg_bist_seq (
  input  logic            clk,
  input  logic            rst_n,

  input  logic            bist_command,
  input  logic            running,
  input  logic            off_request,
  input  logic            stream_stopped,

  output logic            bist_start,
  input  logic [3:0]      bist_done,
  input  logic [15:0]     bist_fail,

  output logic            busy,
  output logic [31:0]     result,
  output logic            done_event,
  output logic            command_error
);

  // done of the previous run can still show for a few cycles after the start
  localparam logic [3:0] SETTLE_CYCLES = 4'd15;

  localparam logic [31:0] ABORTED = 32'hFFFF_FFFF;

  logic       accepted;
  logic [3:0] settle;
  logic       all_done;
  logic [31:0] codes;

  // the partitions' results cross the die, so they are registered once before use
  logic [3:0]  done_q;
  logic [15:0] fail_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done_q <= 4'd0;
      fail_q <= 16'd0;
    end else begin
      done_q <= bist_done;
      fail_q <= bist_fail;
    end
  end

  assign accepted = bist_command & running & ~off_request & stream_stopped & ~busy;
  assign all_done = &done_q;

  // two bits a memory, 1 passed and 2 failed
  for (genvar memory = 0; memory < 16; memory++) begin : gen_code
    assign codes[2 * memory +: 2] = fail_q[memory] ? 2'd2 : 2'd1;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      settle <= 4'd0;
      bist_start <= 1'b0;
      result <= 32'd0;
      done_event <= 1'b0;
      command_error <= 1'b0;
    end else begin
      bist_start <= accepted;
      command_error <= bist_command & ~accepted;
      done_event <= 1'b0;
      if (accepted) begin
        busy <= 1'b1;
        settle <= SETTLE_CYCLES;
      end else if (busy & ~running) begin
        busy <= 1'b0;
        result <= ABORTED;
        done_event <= 1'b1;
      end else if (busy & (settle != 4'd0)) begin
        settle <= settle - 4'd1;
      end else if (busy & all_done) begin
        busy <= 1'b0;
        result <= codes;
        done_event <= 1'b1;
      end
    end
  end

endmodule
