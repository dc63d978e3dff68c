# Released again, so that antenna diodes can join the nets before routing.
unset_dont_touch [get_nets *]
