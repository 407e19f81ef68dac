s/\.write_data({pair_in, held_pair})/.write_data({held_pair, pair_in})/
