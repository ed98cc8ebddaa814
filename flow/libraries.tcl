set_thread_count $common(threads)

read_liberty $common(stdcell_lib_slow)
foreach macro $common(macros) {
  read_liberty $common(sram_dir)/lib/${macro}_slow_1p08V_125C.lib
}
