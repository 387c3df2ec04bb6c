module erciyes_hn ();
endmodule
