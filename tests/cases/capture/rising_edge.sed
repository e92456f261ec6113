s/always_ff @(negedge clk)/always_ff @(posedge clk)/
