{
 "change": "STATUS.CLAMPED and INT_ENABLE[2], a third irq cause, on the top's spare cells",
 "signals": {
  "rst": "_09992_",
  "nrst": "_09993_",
  "start": "_10001_",
  "nstart": "_09997_",
  "nsel_status": "_10146_",
  "nsel_int_enable": "_10139_",
  "nwrite_status": "_25124_",
  "nwdata7": "_00296_",
  "wdata2": "_10312_",
  "int_enable_load": "_10780_",
  "int_enable_hold": "_10782_",
  "last_voxels_load": "net2101",
  "irq_old": "_25276_",
  "rdata2_old": "_10169_",
  "count0": "net14673",
  "count2": "net2244",
  "count3": "net5954",
  "count4": "net6757",
  "count5": "net12194",
  "count7": "net12375",
  "count8": "net2260",
  "count10": "net12376",
  "count11": "net12377",
  "ncount1": "net531",
  "ncount6": "net536",
  "ncount9": "net12185",
  "nrdata7_old": "_10203_"
 },
 "registers": [
  {
   "name": "status_clamped",
   "rtl": "u_host.u_regs.status_clamped",
   "synth": "u_host.u_regs.status_clamped$_DFFE_PP_",
   "d": "status_next",
   "qn": "nstatus",
   "group": "spare_g6_4"
  },
  {
   "name": "int_enable2",
   "rtl": "u_host.u_regs.int_enable[2]",
   "synth": "u_host.u_regs.int_enable[2]$_DFFE_PP_",
   "d": "int_enable_next",
   "qn": "nint_enable",
   "group": "spare_g8_4"
  }
 ],
 "gates": [
  {
   "name": "status",
   "function": "INV",
   "inputs": [
    "nstatus"
   ],
   "group": "spare_g6_4"
  },
  {
   "name": "nkeep",
   "function": "OAI22",
   "inputs": [
    "nwrite_status",
    "nwdata7",
    "status",
    "status"
   ],
   "group": "spare_g8_4"
  },
  {
   "name": "nload2",
   "function": "NAND2",
   "inputs": [
    "nrst",
    "wdata2"
   ],
   "group": "spare_g8_4"
  },
  {
   "name": "int_enable_next",
   "function": "AOI22",
   "inputs": [
    "int_enable_load",
    "nload2",
    "int_enable_hold",
    "nint_enable"
   ],
   "group": "spare_g8_4"
  },
  {
   "name": "nirq_old",
   "function": "INV",
   "inputs": [
    "irq_old"
   ],
   "group": "spare_g6_2"
  },
  {
   "name": "nstatus_live",
   "function": "NAND2",
   "inputs": [
    "nrst",
    "status"
   ],
   "group": "spare_g6_2"
  },
  {
   "name": "irq_next",
   "function": "OAI22",
   "inputs": [
    "nirq_old",
    "nirq_old",
    "nstatus_live",
    "nint_enable"
   ],
   "group": "spare_g6_2"
  },
  {
   "name": "int_enable",
   "function": "INV",
   "inputs": [
    "nint_enable"
   ],
   "group": "spare_g7_3"
  },
  {
   "name": "none2_11",
   "function": "NOR2",
   "inputs": [
    "count11",
    "count2"
   ],
   "group": "spare_g6_4"
  },
  {
   "name": "none34",
   "function": "NOR2",
   "inputs": [
    "count3",
    "count4"
   ],
   "group": "spare_g6_4"
  },
  {
   "name": "none57",
   "function": "NOR2",
   "inputs": [
    "count5",
    "count7"
   ],
   "group": "spare_g7_5"
  },
  {
   "name": "none810",
   "function": "NOR2",
   "inputs": [
    "count8",
    "count10"
   ],
   "group": "spare_g7_5"
  },
  {
   "name": "any16",
   "function": "NAND2",
   "inputs": [
    "ncount1",
    "ncount6"
   ],
   "group": "spare_g6_4"
  },
  {
   "name": "none0_16",
   "function": "NOR2",
   "inputs": [
    "count0",
    "any16"
   ],
   "group": "spare_g6_6"
  },
  {
   "name": "any2_11_34",
   "function": "NAND2",
   "inputs": [
    "none2_11",
    "none34"
   ],
   "group": "spare_g7_5"
  },
  {
   "name": "any57810",
   "function": "NAND2",
   "inputs": [
    "none57",
    "none810"
   ],
   "group": "spare_g6_6"
  },
  {
   "name": "any0_16_9",
   "function": "NAND2",
   "inputs": [
    "none0_16",
    "ncount9"
   ],
   "group": "spare_g7_5"
  },
  {
   "name": "nonelow",
   "function": "NOR2",
   "inputs": [
    "any2_11_34",
    "any57810"
   ],
   "group": "spare_g6_6"
  },
  {
   "name": "anylow",
   "function": "INV",
   "inputs": [
    "nonelow"
   ],
   "group": "spare_g6_6"
  },
  {
   "name": "nset",
   "function": "OAI22",
   "inputs": [
    "anylow",
    "any0_16_9",
    "last_voxels_load",
    "last_voxels_load"
   ],
   "group": "spare_g6_6"
  },
  {
   "name": "status_next",
   "function": "OAI22",
   "inputs": [
    "rst",
    "nset",
    "rst",
    "nkeep"
   ],
   "group": "spare_g6_4"
  },
  {
   "name": "sel_status",
   "function": "INV",
   "inputs": [
    "nsel_status"
   ],
   "group": "spare_g7_3"
  },
  {
   "name": "nread_status",
   "function": "NAND2",
   "inputs": [
    "start",
    "sel_status"
   ],
   "group": "spare_g7_3"
  },
  {
   "name": "rdata7_next",
   "function": "OAI22",
   "inputs": [
    "nrdata7_old",
    "nrdata7_old",
    "nread_status",
    "nstatus"
   ],
   "group": "spare_g7_3"
  },
  {
   "name": "sel_int_enable",
   "function": "NOR2",
   "inputs": [
    "nstart",
    "nsel_int_enable"
   ],
   "group": "spare_g7_3"
  },
  {
   "name": "nrdata2",
   "function": "AOI22",
   "inputs": [
    "rdata2_old",
    "rdata2_old",
    "sel_int_enable",
    "int_enable"
   ],
   "group": "spare_g7_3"
  },
  {
   "name": "rdata2_next",
   "function": "INV",
   "inputs": [
    "nrdata2"
   ],
   "group": "spare_g7_3"
  }
 ],
 "sinks": [
  {
   "instance": "u_host.u_regs.irq_level$_DFF_P_",
   "pin": "D",
   "signal": "irq_next"
  },
  {
   "instance": "u_host.u_regs.hold_rdata[7]$_DFFE_PP_",
   "pin": "D",
   "signal": "rdata7_next"
  },
  {
   "instance": "u_host.u_regs.hold_rdata[2]$_DFFE_PP_",
   "pin": "D",
   "signal": "rdata2_next"
  }
 ]
}
