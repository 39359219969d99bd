s/(fill_pop_even)$/(fill_pop_swap)/
s/(fill_pop_odd)$/(fill_pop_even)/
s/(fill_pop_swap)$/(fill_pop_odd)/
