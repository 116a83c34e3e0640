// Behavioural model of the tv_sensor macro.
module tv_sensor (
  input  logic CLK,
  input  logic RST_N,
  input  logic START,
  input  logic SEL,
  output logic DONE,
  output logic [11:0] VALUE
);

  logic [11:0] temperature_code;
  logic [11:0] voltage_code;
  logic selection;
  logic busy;
  logic [4:0] count;

  // Each selection converts to a fixed code, so a testbench can predict VALUE.
  always_ff @(posedge CLK) begin
    if (!RST_N) begin
      temperature_code <= 12'h5a3;
      voltage_code <= 12'hb2c;
      selection <= 1'b0;
      busy <= 1'b0;
      count <= '0;
      DONE <= 1'b0;
      VALUE <= '0;
    end else if (START) begin
      selection <= SEL;
      busy <= 1'b1;
      count <= '0;
      DONE <= 1'b0;
    end else if (busy) begin
      count <= count + 1'b1;
      if (count == 5'd31) begin
        busy <= 1'b0;
        DONE <= 1'b1;
        VALUE <= selection ? voltage_code : temperature_code;
      end
    end
  end

endmodule
