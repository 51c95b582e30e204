// Controls shared by the testbench and the partition stand-ins.
package stub_pkg;

  // normal words the generator stand-in sends per started context
  localparam int NORMALS = 3;

  // lanes hold their updates until this is set
  logic release_updates = 1'b1;

  // a lane whose job has this tag sends its updates even while they are held
  int release_tag = -1;

  // generator stand-in holds cfg_ready low while this is set
  logic cfg_stall = 1'b0;

endpackage
