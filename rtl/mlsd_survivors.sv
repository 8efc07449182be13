module mlsd_survivors (
  input  logic                  clock,
  input  logic                  test_enable,
  input  logic                  running,
  input  logic [5:0]            step,
  input  logic [3:0][3:0]       select,
  output logic [3:0][79:0]      survivor
);

  // column j holds P(12 + j), written at ACS step 13 + j; oldest symbol in the low bits
  localparam int FirstWrite = 13;
  localparam int Columns = 40;
  localparam int GroupColumns = 5;
  localparam int Groups = Columns / GroupColumns;

  logic [Columns-1:0] write;
  logic [Groups-1:0]  enable;
  logic [Groups-1:0]  group_clock;
  logic [79:0]        survivor_next [4];

  // column writes, and each group's clock from its first write to the last step
  always_comb begin
    for (int column = 0; column < Columns; column++) begin
      write[column] = step == 6'(FirstWrite + column);
    end
    for (int group = 0; group < Groups; group++) begin
      enable[group] = running && (step >= 6'(FirstWrite + GroupColumns * group));
    end
  end

  // exchange from the chosen predecessor; the written column takes the predecessor's index
  always_comb begin
    for (int next = 0; next < 4; next++) begin
      survivor_next[next] = 80'd0;
      for (int s = 0; s < 4; s++) begin
        for (int column = 0; column < Columns; column++) begin
          survivor_next[next][2*column +: 2] = survivor_next[next][2*column +: 2]
                                             | (select[next][s] ? (write[column] ? 2'(s) : survivor[s][2*column +: 2]) : 2'd0);
        end
      end
    end
  end

  // each group's flops on its own gated clock
  for (genvar group = 0; group < Groups; group++) begin : column_group
    logic [3:0][2*GroupColumns-1:0] columns;

    mlsd_clock_gate u_clock_gate (
      .clock       (clock),
      .enable      (enable[group]),
      .test_enable (test_enable),
      .gated_clock (group_clock[group])
    );

    always_ff @(posedge group_clock[group]) begin
      for (int next = 0; next < 4; next++) begin
        columns[next] <= survivor_next[next][2*GroupColumns*group +: 2*GroupColumns];
      end
    end

    for (genvar next = 0; next < 4; next++) begin : state
      assign survivor[next][2*GroupColumns*group +: 2*GroupColumns] = columns[next];
    end
  end

endmodule
