module \robin_top
  cell \async_fifo \fifo
  cell \holder \holder
end
module \holder
  cell \sync_bit \pointer_sync
end
module \async_fifo
end
module \sync_bit
end
