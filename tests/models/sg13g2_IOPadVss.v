// Supply pad model, no signal pins
module sg13g2_IOPadVss;
endmodule
