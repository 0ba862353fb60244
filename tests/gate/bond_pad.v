// bond pad of the platform, a metal opening without function
module bondpad_70x70 (pad);
  input pad;
endmodule
