// Held data and a toggle from one clock domain into another. The sender flips
// the toggle and holds the data, and the receiver sees an arrival when the
// synchronized toggle changes. Until both sides are running again after a
// reset, a change is taken as seen without an arrival, so a one-sided reset
// raises no event.
module toggle_crossing #(
  parameter int WIDTH = 1
) (
  // Sending side
  input  logic             send_clk,
  input  logic             send_rst_n,
  input  logic             scan_en,
  input  logic             send,
  input  logic [WIDTH-1:0] send_data,
  output logic [WIDTH-1:0] held_data,

  // Receiving side
  input  logic             receive_clk,
  input  logic             receiver_running,
  input  logic             sender_running,
  output logic             arrival,
  output logic             in_flight
);

  logic toggle;
  logic toggle_synced;
  logic toggle_arrived;
  logic toggle_seen;
  logic held_clk;

  // Sender
  always_ff @(posedge send_clk) begin
    if (!send_rst_n)
      toggle <= 1'b0;
    else if (send)
      toggle <= !toggle;
  end

  // The held word has no reset, so a reset of the sender never changes it
  // while the receiver may be taking it.
  clk_gate u_held_gate (
    .clk    (send_clk),
    .enable (send),
    .scan_en(scan_en),
    .gclk   (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_data <= send_data;
  end

  // Receiver
  sync_2ff u_sync (
    .clk(receive_clk),
    .d  (toggle),
    .q  (toggle_synced)
  );

  // The toggle takes one stage more than the sender's reset state, so a
  // toggle cleared by that reset never arrives before the reset is seen.
  // Both flops follow the toggle in reset too, which reloads the last-seen
  // value.
  always_ff @(posedge receive_clk) begin
    toggle_arrived <= toggle_synced;
    toggle_seen <= toggle_arrived;
  end

  assign arrival = receiver_running && sender_running && (toggle_arrived != toggle_seen);
  assign in_flight = (toggle_synced != toggle_arrived) || (toggle_arrived != toggle_seen);

endmodule
