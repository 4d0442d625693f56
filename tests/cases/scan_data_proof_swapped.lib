/* Bad case for scripts/scan_data_proof.py, written for this project: a scan flop whose select is swapped,
   so that with SE = 1 it loads D. The proof must fail on it. */
library (scan_data_proof_swapped) {
  cell (SDFHx1_SWAPPED) {
    pin (D) { direction : input; }
    pin (SE) { direction : input; }
    pin (SI) { direction : input; }
    pin (CLK) { direction : input; clock : true; }
    pin (QN) { direction : output; function : "IQN"; }
    ff (IQN,IQNN) {
      clocked_on : "CLK";
      next_state : "(!SI * !SE) + (!SI * !D) + (SE * !D)";
    }
  }
}
