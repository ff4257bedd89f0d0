{
  "net": "u_interp.u_harray.u_gate_p1.enable",
  "select": "u_interp.u_timing.line_missing",
  "spare": "spare_r3c01_mux",
  "output": "eco_stage_valid0",
  "loads": [
    ["u_interp.u_gray.gen_gate[2].u_gate.enable$_DFF_PN0_", "D"],
    ["u_interp.u_harray.u_gate_p1.u_icg", "GATE"]
  ],
  "tie": "spare_r3c01_lo2",
  "tie_pins": [
    "spare_r3c01_tielo2/L_LO",
    "spare_r3c01_xnor/A",
    "spare_r3c01_xnor/B",
    "spare_r3c01_mux/A1",
    "spare_r3c01_flop/D"
  ]
}
