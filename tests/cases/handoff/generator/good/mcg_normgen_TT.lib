library (mcg_normgen_TT) {
  cell (mcg_normgen) {
  }
}
