# clock and timing-budget reports of the routed layouts
