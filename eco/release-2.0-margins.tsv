# Margins of release 2.0 (tile run 24 and top run 33, read by sign-off and by the flat check and level figures on sign-off's parasitics), the bars that the next release is held to.
# Slack is in ps, setup at SS and hold at FF, from sign-off's reports and the flat check's tables.
# The tile clock step (ps) and the block's SLVT share (percent) are as the level figures' logs print them.
# The release column holds each figure as its source writes it. The bar is +5.0 ps of slack, or the
# release's figure where that is lower, and a widened row goes back to the release's figure with
# --keep-release-bar NAME.
# Written by scripts/check_release_margins.py --write; do not edit.
kind	mode	corner	item	check	rule	release	bar	basis	widening
signoff	func	slow	parse_stage	setup	at least	31.088	5.0	margin	-
signoff	func	fast	parse_stage	hold	at least	7.57	5.0	margin	-
signoff	shift	slow	parse_stage	setup	at least	4656.043	5.0	margin	-
signoff	shift	fast	parse_stage	hold	at least	7.57	5.0	margin	-
signoff	func	slow	parser	setup	at least	10.285	5.0	margin	-
signoff	func	fast	parser	hold	at least	5.499	5.0	margin	-
signoff	shift	slow	parser	setup	at least	4400.379	5.0	margin	-
signoff	shift	fast	parser	hold	at least	5.499	5.0	margin	-
flat	func	slow	splitter input win_valid	setup	at least	17.488647	5.0	margin	-
flat	func	slow	splitter input win_data	setup	at least	10.317199	5.0	margin	-
flat	func	slow	splitter input win_meta	setup	at least	14.206848	5.0	margin	-
flat	func	slow	input stage to tile 0	setup	at least	146.985229	5.0	margin	-
flat	func	slow	tile 0 to tile 1	setup	at least	173.798400	5.0	margin	-
flat	func	slow	tile 1 to tile 2	setup	at least	174.713073	5.0	margin	-
flat	func	slow	tile 2 to tile 3	setup	at least	170.804504	5.0	margin	-
flat	func	slow	tile 3 to tile 4	setup	at least	172.290100	5.0	margin	-
flat	func	slow	tile 4 to tile 5	setup	at least	171.532104	5.0	margin	-
flat	func	slow	tile 5 to tile 6	setup	at least	165.089233	5.0	margin	-
flat	func	slow	tile 6 to tile 7	setup	at least	151.147583	5.0	margin	-
flat	func	slow	tile 7 to top registers	setup	at least	45.246826	5.0	margin	-
flat	func	slow	tile results to aligner	setup	at least	221.493408	5.0	margin	-
flat	func	slow	result output	setup	at least	22.639587	5.0	margin	-
flat	func	slow	ring through the tiles	setup	at least	2899.221435	5.0	margin	-
flat	func	slow	tile cycle R0 to R1	setup	at least	119.499450	5.0	margin	-
flat	func	slow	tile cycle R1 to R2	setup	at least	63.984008	5.0	margin	-
flat	func	slow	tile cycle R2 to R3	setup	at least	6.309448	5.0	margin	-
flat	func	slow	tile cycle R3 to R4	setup	at least	44.917297	5.0	margin	-
flat	func	slow	aligner and return registers	setup	at least	85.346130	5.0	margin	-
flat	func	slow	into the counters	setup	at least	9.454895	5.0	margin	-
flat	func	slow	register to register	setup	at least	6.309448	5.0	margin	-
flat	func	fast	splitter input win_valid	hold	at least	10.863403	5.0	margin	-
flat	func	fast	splitter input win_data	hold	at least	5.487701	5.0	margin	-
flat	func	fast	splitter input win_meta	hold	at least	5.971588	5.0	margin	-
flat	func	fast	input stage to tile 0	hold	at least	29.838134	5.0	margin	-
flat	func	fast	tile 0 to tile 1	hold	at least	43.728210	5.0	margin	-
flat	func	fast	tile 1 to tile 2	hold	at least	34.790832	5.0	margin	-
flat	func	fast	tile 2 to tile 3	hold	at least	46.943847	5.0	margin	-
flat	func	fast	tile 3 to tile 4	hold	at least	38.984985	5.0	margin	-
flat	func	fast	tile 4 to tile 5	hold	at least	46.257629	5.0	margin	-
flat	func	fast	tile 5 to tile 6	hold	at least	42.823944	5.0	margin	-
flat	func	fast	tile 6 to tile 7	hold	at least	61.715606	5.0	margin	-
flat	func	fast	tile 7 to top registers	hold	at least	138.912780	5.0	margin	-
flat	func	fast	tile results to aligner	hold	at least	8.620727	5.0	margin	-
flat	func	fast	result output	hold	at least	8.515563	5.0	margin	-
flat	func	fast	ring through the tiles	hold	at least	29.283920	5.0	margin	-
flat	func	fast	tile cycle R0 to R1	hold	at least	8.075561	5.0	margin	-
flat	func	fast	tile cycle R1 to R2	hold	at least	8.333084	5.0	margin	-
flat	func	fast	tile cycle R2 to R3	hold	at least	8.764251	5.0	margin	-
flat	func	fast	tile cycle R3 to R4	hold	at least	8.974731	5.0	margin	-
flat	func	fast	aligner and return registers	hold	at least	8.630966	5.0	margin	-
flat	func	fast	into the counters	hold	at least	15.259643	5.0	margin	-
flat	func	fast	register to register	hold	at least	7.597137	5.0	margin	-
flat	shift	slow	splitter input win_valid	setup	at least	5291.739746	5.0	margin	-
flat	shift	slow	splitter input win_data	setup	at least	5284.567382	5.0	margin	-
flat	shift	slow	splitter input win_meta	setup	at least	5288.457031	5.0	margin	-
flat	shift	slow	input stage to tile 0	setup	at least	9501.985351	5.0	margin	-
flat	shift	slow	tile 0 to tile 1	setup	at least	9528.798828	5.0	margin	-
flat	shift	slow	tile 1 to tile 2	setup	at least	9529.712890	5.0	margin	-
flat	shift	slow	tile 2 to tile 3	setup	at least	9525.804687	5.0	margin	-
flat	shift	slow	tile 3 to tile 4	setup	at least	9527.290039	5.0	margin	-
flat	shift	slow	tile 4 to tile 5	setup	at least	9526.532226	5.0	margin	-
flat	shift	slow	tile 5 to tile 6	setup	at least	9520.088867	5.0	margin	-
flat	shift	slow	tile 6 to tile 7	setup	at least	9506.147460	5.0	margin	-
flat	shift	slow	tile 7 to top registers	setup	at least	9400.247070	5.0	margin	-
flat	shift	slow	tile results to aligner	setup	at least	9576.494140	5.0	margin	-
flat	shift	slow	result output	setup	at least	5296.889648	5.0	margin	-
flat	shift	slow	ring through the tiles	setup	at least	8899.220703	5.0	margin	-
flat	shift	slow	scan input, core chains	setup	at least	5170.539550	5.0	margin	-
flat	shift	slow	scan output, core chains	setup	at least	5164.107910	5.0	margin	-
flat	shift	slow	scan input, ring chains	setup	at least	5316.686523	5.0	margin	-
flat	shift	slow	scan output, ring chains	setup	at least	5127.121582	5.0	margin	-
flat	shift	slow	tile cycle R0 to R1	setup	at least	4872.345214	5.0	margin	-
flat	shift	slow	tile cycle R1 to R2	setup	at least	4894.428222	5.0	margin	-
flat	shift	slow	tile cycle R2 to R3	setup	at least	4836.208496	5.0	margin	-
flat	shift	slow	tile cycle R3 to R4	setup	at least	4904.249511	5.0	margin	-
flat	shift	slow	aligner and return registers	setup	at least	9440.345703	5.0	margin	-
flat	shift	slow	into the counters	setup	at least	4846.400390	5.0	margin	-
flat	shift	slow	register to register	setup	at least	8899.220703	5.0	margin	-
flat	shift	fast	splitter input win_valid	hold	at least	10.863403	5.0	margin	-
flat	shift	fast	splitter input win_data	hold	at least	5.487701	5.0	margin	-
flat	shift	fast	splitter input win_meta	hold	at least	5.971588	5.0	margin	-
flat	shift	fast	input stage to tile 0	hold	at least	29.838134	5.0	margin	-
flat	shift	fast	tile 0 to tile 1	hold	at least	43.728210	5.0	margin	-
flat	shift	fast	tile 1 to tile 2	hold	at least	34.790832	5.0	margin	-
flat	shift	fast	tile 2 to tile 3	hold	at least	46.943847	5.0	margin	-
flat	shift	fast	tile 3 to tile 4	hold	at least	38.984985	5.0	margin	-
flat	shift	fast	tile 4 to tile 5	hold	at least	46.257629	5.0	margin	-
flat	shift	fast	tile 5 to tile 6	hold	at least	42.823944	5.0	margin	-
flat	shift	fast	tile 6 to tile 7	hold	at least	61.715606	5.0	margin	-
flat	shift	fast	tile 7 to top registers	hold	at least	138.912780	5.0	margin	-
flat	shift	fast	tile results to aligner	hold	at least	8.620727	5.0	margin	-
flat	shift	fast	result output	hold	at least	8.515563	5.0	margin	-
flat	shift	fast	ring through the tiles	hold	at least	29.283920	5.0	margin	-
flat	shift	fast	scan input, core chains	hold	at least	8.106414	5.0	margin	-
flat	shift	fast	scan output, core chains	hold	at least	1.466354	5.0	widened	scan-output-hold
flat	shift	fast	scan input, ring chains	hold	at least	7.536926	5.0	margin	-
flat	shift	fast	scan output, ring chains	hold	at least	67.970367	5.0	margin	-
flat	shift	fast	tile cycle R0 to R1	hold	at least	8.075561	5.0	margin	-
flat	shift	fast	tile cycle R1 to R2	hold	at least	8.333084	5.0	margin	-
flat	shift	fast	tile cycle R2 to R3	hold	at least	8.764251	5.0	margin	-
flat	shift	fast	tile cycle R3 to R4	hold	at least	8.974731	5.0	margin	-
flat	shift	fast	aligner and return registers	hold	at least	8.630966	5.0	margin	-
flat	shift	fast	into the counters	hold	at least	15.259643	5.0	margin	-
flat	shift	fast	register to register	hold	at least	7.597137	5.0	margin	-
clock	func	slow	tile clock step	step	at most	29.1	27.0	widened	tile-clock-step
clock	func	typical	tile clock step	step	at most	24.9	24.9	release	-
clock	func	fast	tile clock step	step	at most	22.6	22.6	release	-
slvt	func	any	SLVT share of the block	share	at most	23.6	23.6	release	-
