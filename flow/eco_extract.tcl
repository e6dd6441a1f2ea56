# Sign-off scales the capacitance of the kit's one calibrated rule set by
# corner, and so does the ECO. Each extraction runs in a session of its own
# (flow/extract.tcl).
proc extract_corners {odb stage} {
  global build common
  exec env EXTRACT_DB=$odb EXTRACT_PREFIX=$build/$stage openroad -no_init -exit flow/extract.tcl \
    > $build/logs/${stage}_extract.log 2>@1
  foreach corner $common(corners) {
    read_spef -corner $corner $build/${stage}_$corner.spef
  }
}
