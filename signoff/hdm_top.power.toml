# written by flow/top/power_taps.tcl, through make top-power-sources
[power]
sources.VDD = [["TopMetal2", 513.92, 282.68], ["TopMetal2", 1501.44, 282.68], ["TopMetal2", 2488.96, 282.68], ["TopMetal2", 3476.48, 282.68]]
sources.VDD_SW = [["TopMetal2", 678.75, 1221.02], ["TopMetal2", 1994.96, 1221.02], ["TopMetal2", 3311.17, 1221.02], ["TopMetal2", 678.75, 2421.02], ["TopMetal2", 1994.96, 2421.02], ["TopMetal2", 3311.17, 2421.02]]
sources.VSS = [["TopMetal2", 678.75, 1851.02], ["TopMetal2", 678.51, 312.68], ["TopMetal2", 1994.96, 1851.02], ["TopMetal2", 1995.20, 312.68], ["TopMetal2", 3311.17, 1851.02], ["TopMetal2", 3311.89, 312.68]]
