{
  "comment": "Where the logic of eco/sync_lost_patch.sv meets the released top: an input takes the net on a pin (its value before the ECO; level_zero and offset_11_4_zero are the released register file's decodes of bus_addr[15:12] == 0 and bus_addr[11:4] == 0, sw_done_n its NAND of sw_wait with the southwest partitions' acknowledges, n0_ack_n the northeast stage's inverted n0 acknowledge, so that no net routed on TopMetal1 is touched), an output takes over pins or every load of the net on a pin, and a flag is a spare scan flop beside the named register, on that register's reset and an ungated leaf of its clock.",
  "regions": {
    "southwest": {
      "module": "eco_southwest",
      "inputs": {
        "bus_req":      "u_host.bus_req$_DFF_PN0_/Q",
        "bus_we":       "u_host.bus_we$_DFF_PN0_/Q",
        "bus_addr[*]":  "u_host.bus_addr[*]$_DFF_PN0_/Q",
        "level_zero":       "u_regs._0361_/X",
        "offset_11_4_zero": "u_regs._0348_/Y",
        "bus_wdata_1":  "u_host.bus_wdata[1]$_DFF_PN0_/Q",
        "sw_done_n":    "u_regs._0399_/Y",
        "ne_wait":      "u_regs.ne_wait$_DFFE_PN0P_/Q",
        "ne_ack_seen":  "u_regs.ne_ack_seen$_DFF_PN0_/Q",
        "ne_req_d_old":  "u_regs.ne_req$_DFF_PN0_/D",
        "ne_wait_d_old": "u_regs.ne_wait$_DFFE_PN0P_/D",
        "part_gate_old": "u_regs.u_cg_part.u_cell/GATE",
        "respond_old":   "u_regs.bus_ack$_DFF_PN0_/D",
        "rdata_1_d_old": "u_regs.bus_rdata[1]$_DFF_PN0_/D",
        "in_sync[2]":   "u_fr2.in_sync$_DFFE_PN0P_/Q",
        "in_sync[3]":   "u_fr3.in_sync$_DFFE_PN0P_/Q",
        "in_sync_d[2]": "u_fr2.in_sync$_DFFE_PN0P_/D",
        "in_sync_d[3]": "u_fr3.in_sync$_DFFE_PN0P_/D",
        "enabled[2]":   "u_fr2.enabled$_DFF_PN0_/Q",
        "enabled[3]":   "u_fr3.enabled$_DFF_PN0_/Q"
      },
      "outputs": {
        "ne_req_d":  {"pins": ["u_regs.ne_req$_DFF_PN0_/D"]},
        "ne_wait_d": {"pins": ["u_regs.ne_wait$_DFFE_PN0P_/D"]},
        "part_gate": {"pins": ["u_regs.u_cg_part.u_cell/GATE"]},
        "respond":   {"loads_of": "u_regs.bus_ack$_DFF_PN0_/D"},
        "rdata_1_d": {"pins": ["u_regs.bus_rdata[1]$_DFF_PN0_/D"]}
      },
      "flags": {
        "2": {"beside": "u_fr2.in_sync$_DFFE_PN0P_", "q": "flag[2]", "d": "flag_d[2]"},
        "3": {"beside": "u_fr3.in_sync$_DFFE_PN0P_", "q": "flag[3]", "d": "flag_d[3]"}
      }
    },
    "northeast": {
      "module": "eco_northeast",
      "inputs": {
        "status_read":   "u_bus_ne.status_read$_DFF_PN0_/Q",
        "reg_we":        "u_bus_ne.reg_we$_DFF_PN0_/Q",
        "reg_addr[*]":   "u_bus_ne.reg_addr[*]$_DFF_PN0_/Q",
        "reg_wdata_1":   "u_bus_ne.reg_wdata[1]$_DFF_PN0_/Q",
        "n0_ack_n":      "u_bus_ne._212_/Y",
        "c0_ack":        "u_trx_c0/reg_ack",
        "rdata_1_d_old": "u_bus_ne.bus_rdata[1]$_DFF_PN0_/D",
        "in_sync[0]":   "u_fr0.in_sync$_DFFE_PN0P_/Q",
        "in_sync[1]":   "u_fr1.in_sync$_DFFE_PN0P_/Q",
        "in_sync_d[0]": "u_fr0.in_sync$_DFFE_PN0P_/D",
        "in_sync_d[1]": "u_fr1.in_sync$_DFFE_PN0P_/D",
        "enabled[0]":   "u_fr0.enabled$_DFF_PN0_/Q",
        "enabled[1]":   "u_fr1.enabled$_DFF_PN0_/Q"
      },
      "outputs": {
        "rdata_1_d": {"pins": ["u_bus_ne.bus_rdata[1]$_DFF_PN0_/D"]}
      },
      "flags": {
        "0": {"beside": "u_fr0.in_sync$_DFFE_PN0P_", "q": "flag[0]", "d": "flag_d[0]"},
        "1": {"beside": "u_fr1.in_sync$_DFFE_PN0P_", "q": "flag[1]", "d": "flag_d[1]"}
      }
    }
  }
}
