{
  "parse_stage": [],
  "parser": ["+test=stages +seed=10"]
}
