module \robin_top
  cell \async_fifo \fifo
  cell \holder \holder
  cell $paramod\fifo_bank\WIDTH=s32'00000000000000000000000000110010 \bank
end
module \holder
  cell \sync_bit \pointer_sync
end
module \async_fifo
end
module \sync_bit
end
module $paramod\fifo_bank\WIDTH=s32'00000000000000000000000000110010
end
