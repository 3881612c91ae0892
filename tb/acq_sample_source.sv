`timescale 1ns / 1ps

module acq_sample_source (
  input  logic       fe_clk,
  output logic [3:0] sample_data,
  output logic       sample_valid
);
  import acq_bench_pkg::*;

  localparam int IDLE   = 0;
  localparam int STREAM = 1;
  localparam int JUNK   = 2;

  logic [4:0] samples [0:SAMPLES];     // one spare entry catches a long file
  int         next_index = 0;
  int         stop_index = 0;
  int         mode = IDLE;
  int         junk_left = -1;          // -1 runs until stop()

  initial begin
    sample_data = 4'd0;
    sample_valid = 1'b0;
  end

  // Entries hold 5'h10 where the file gave no value.
  task automatic load(string path);
    for (int i = 0; i <= SAMPLES; i++)
      samples[i] = 5'h10;
    $readmemh(path, samples);
    for (int i = 0; i < SAMPLES; i++)
      if (samples[i] > 5'h0F) begin
        fail($sformatf("%s: sample %0d missing", path, i));
        break;
      end
    if (samples[SAMPLES] !== 5'h10)
      fail($sformatf("%s: more than %0d samples", path, SAMPLES));
  endtask

  task automatic start(int first, int last);
    next_index = first;
    stop_index = last;
    mode = STREAM;
  endtask

  task automatic start_junk(int count = -1);
    junk_left = count;
    mode = JUNK;
  endtask

  task automatic stop();
    mode = IDLE;
  endtask

  // Returns once the last sample has been taken at a fe_clk edge.
  task automatic wait_idle();
    wait (mode == IDLE);
  endtask

  // DRIVER
  // Inputs change at falling edges. sample_data carries random values whenever
  // sample_valid is low.
  always @(negedge fe_clk) begin
    case (mode)
      STREAM: begin
        if (next_index < stop_index) begin
          sample_data = samples[next_index][3:0];
          sample_valid = 1'b1;
          next_index++;
        end else begin
          sample_data = 4'($urandom);
          sample_valid = 1'b0;
          mode = IDLE;
        end
      end
      JUNK: begin
        sample_data = 4'($urandom);
        sample_valid = (junk_left != 0);
        if (junk_left > 0)
          junk_left--;
        else if (junk_left == 0)
          mode = IDLE;
      end
      default: begin
        sample_data = 4'($urandom);
        sample_valid = 1'b0;
      end
    endcase
  end

endmodule
