s/\.enable(store & ~write_index\[0\])/.enable(store \& ~count[0])/
