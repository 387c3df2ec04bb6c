module hn_slice ();
endmodule
