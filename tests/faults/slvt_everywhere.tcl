read_db build/eco/smu_slice/final.odb
set db [ord::get_db]
foreach inst [[ord::get_db_block] getInsts] {
  if {[regsub {_ASAP7_75t_[LR]$} [[$inst getMaster] getName] _ASAP7_75t_SL twin]} {
    # the spares are dont_touch, which refuses a new master
    $inst setDoNotTouch 0
    $inst swapMaster [$db findMaster $twin]
  }
}
write_db build/eco/smu_slice/final.odb
