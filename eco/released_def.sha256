4ec6f2b9230f0d63a01cbe6fb2e64c6e25240a8ab21e1767da6710498cd41948  rae/final/rae.def
b8ca3c1b21d3a295ca67de57272691d7a3b789a2fc1f3477e5f973b58fb9d452  rae_slice/final/rae_slice.def
