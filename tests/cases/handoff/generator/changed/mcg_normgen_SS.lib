library (mcg_normgen_SS) {
  cell (mcg_normgen) {
  }
}
