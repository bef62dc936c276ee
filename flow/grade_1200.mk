# Layout settings of the 1.2 GHz grade that differ from the block's, by stage
