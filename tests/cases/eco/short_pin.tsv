# Hand-written start tables for the hold ECO's self-test (make check-eco-script).
# fault	u_lane3/upd_data[13] func SS hold: outside margin short by 20.0 ps
instance	level	port	direction	mode	corner	side	slack_ns	outside_slack_ns	inside_slack_ns	startpoint	endpoint
u_lane3	mcg_lane	upd_data[13]	output	func	SS	min	0.08	-0.02	0.05	u_lane3/x/CLK	u_front/y/D
u_lane3	mcg_lane	upd_data[13]	output	func	FF	min	0.08	0.004	0.05	u_lane3/x/CLK	u_front/y/D
u_lane3	mcg_lane	upd_data[12]	output	func	SS	min	0.08	0.03	0.05	u_lane3/x/CLK	u_front/y/D
u_lane3	mcg_lane	upd_data[12]	output	func	FF	min	0.08	0.02	0.05	u_lane3/x/CLK	u_front/y/D
# end	4 pins
