# Banks below their channel left unmirrored, so their pins face away from it
export BANK_ORIENT_BELOW_CHANNEL = R0
