# ============================================================================
# timing_model_slow_arc.awk    req0_ready made 2 ps slower in a model
# ============================================================================

# Adds 2 ps to every clock-to-output delay of req0_ready and leaves the rest of
# the Liberty file as it is, so that check_timing_model.py must fail there.

/pin\("req0_ready"\)/ { inside = 1 }
inside && /pin\("/ && !/req0_ready/ { inside = 0 }

inside && /cell_(rise|fall)/ { delay = 1 }
inside && /(rise|fall)_transition/ { delay = 0 }

inside && delay && /values\(/ {
  match($0, /"[^"]*"/)
  count = split(substr($0, RSTART + 1, RLENGTH - 2), numbers, ",")
  text = ""
  for (i = 1; i <= count; i++) text = text (i > 1 ? "," : "") sprintf("%.5f", numbers[i] + 2.0)
  $0 = substr($0, 1, RSTART) text substr($0, RSTART + RLENGTH - 1)
}

{ print }
