set_thread_count $common(threads)

define_corners slow fast
foreach lib $common(libs_slow) {
  read_liberty -corner slow $lib
}
foreach lib $common(libs_fast) {
  read_liberty -corner fast $lib
}
