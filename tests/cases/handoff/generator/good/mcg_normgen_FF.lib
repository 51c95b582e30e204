library (mcg_normgen_FF) {
  cell (mcg_normgen) {
  }
}
