# power straps, shared by the grid and the pin placement
set ::axc_straps {
  M5 {width 0.120 spacing 0.072 pitch 5.4 offset 0.300}
  M6 {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}
}
