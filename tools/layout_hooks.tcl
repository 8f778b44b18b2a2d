# extraction for timing; this form also reads a layout that still has shorts
proc extract_for_timing {rules} {
  extract_parasitics -ext_model_file $rules -for_timing
}
