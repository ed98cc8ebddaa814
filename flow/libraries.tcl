set_thread_count $common(threads)

foreach lib $common(libs_slow) {
  read_liberty $lib
}
