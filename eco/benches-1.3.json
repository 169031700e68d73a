{
  "parse_stage": [],
  "parser": ["+test=window_counter +seed=11"]
}
