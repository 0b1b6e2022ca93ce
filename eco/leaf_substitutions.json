{
 "substitutions": [
  {
   "name": "ring_select_{slot}_{bit}",
   "over": {"slot": [0, 7], "bit": [0, 31]},
   "endpoints": ["u_window.window_a[*]$_DFF_P_/D", "u_window.window_b[*]$_DFF_P_/D"],
   "leaf": "u_window.slots[{slot}].word[{bit}]$_DFF_P_/Q",
   "cell": "sky130_fd_sc_hd__mux2_1",
   "output": "X",
   "inputs": {
    "A0": "u_window.slots[{slot}].word[{bit}]$_DFF_P_/Q",
    "A1": "u_window.second_slots[{slot}].word[{bit}]$_DFF_P_/Q",
    "S": "u_window.select_ring$_DFF_P_/Q"
   }
  }
 ]
}
