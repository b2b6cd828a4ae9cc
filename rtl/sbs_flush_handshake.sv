module sbs_flush_handshake (
  input  logic clk,
  input  logic rst_n,
  input  logic core_up,
  input  logic peer_ready,
  output logic flush,
  output logic ready,
  output logic running
);

  logic flushed;
  logic ready_early;

  // one flush for every core reset that the link side sees
  assign flush = !core_up && !flushed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flushed <= 1'b0;
      ready_early <= 1'b0;
      ready <= 1'b0;
    end else begin
      flushed <= !core_up;
      ready_early <= core_up && peer_ready;
      ready <= core_up && peer_ready && ready_early;
    end
  end

  assign running = ready && core_up && peer_ready;

endmodule
