+test=status
