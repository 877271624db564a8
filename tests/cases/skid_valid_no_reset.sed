/^  always @(posedge clk) begin$/,/^  end$/s/^      main_valid <= 1'b0;$/      main_valid <= main_valid;/
