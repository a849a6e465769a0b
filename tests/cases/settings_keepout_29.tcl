# A settings file that shrinks the monitor's keep-out to 29 x 29 um.
set keepout_size 29.0
