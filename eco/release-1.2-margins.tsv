# Margins of release 1.2 (top run 20, tile run 22, sign-off parasitics of both, from clean rebuilds of 06d8420's layouts), the bars that the next release is held to, in ps.
# Flat-timing slack of each group exactly as the flat check's tables hold it, and the tile
# clock step as the level figures' logs print it, to 0.1 ps.
# Written by scripts/check_margins.py --write; do not edit.
kind	mode	corner	item	check	ps
flat	func	slow	register to register	setup	11.497558
flat	func	slow	splitter input win_valid	setup	28.092956
flat	func	slow	splitter input win_data	setup	6.902282
flat	func	slow	splitter input win_meta	setup	18.530822
flat	func	slow	result output	setup	1.218566
flat	func	fast	register to register	hold	2.745910
flat	func	fast	splitter input win_valid	hold	6.883911
flat	func	fast	splitter input win_data	hold	5.888244
flat	func	fast	splitter input win_meta	hold	6.047149
flat	func	fast	result output	hold	7.667419
flat	shift	slow	register to register	setup	8863.658203
flat	shift	slow	splitter input win_valid	setup	5291.091796
flat	shift	slow	splitter input win_data	setup	5269.902832
flat	shift	slow	splitter input win_meta	setup	5281.531738
flat	shift	slow	result output	setup	5264.218261
flat	shift	fast	register to register	hold	2.745910
flat	shift	fast	splitter input win_valid	hold	6.883911
flat	shift	fast	splitter input win_data	hold	5.888244
flat	shift	fast	splitter input win_meta	hold	6.047149
flat	shift	fast	result output	hold	7.667419
clock	func	slow	tile clock step	step	26.3
clock	func	typical	tile clock step	step	22.2
clock	func	fast	tile clock step	step	20.0
