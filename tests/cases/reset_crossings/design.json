{
  "top": "rdc_case",
  "files": [
    "rtl/reset_sync.sv",
    "rtl/bit_sync.sv",
    "tests/cases/reset_crossings/rdc_case.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "por_n",
      "active": "low",
      "sync": false
    }
  ],
  "macros": []
}
