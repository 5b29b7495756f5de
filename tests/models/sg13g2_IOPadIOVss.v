// Supply pad model, no signal pins
module sg13g2_IOPadIOVss;
endmodule
